# revision B's spare groups, placed on a grid over the rows after global placement and fixed there
source flow/floorplan_settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set layout_dir $::env(LAYOUT_DIR)

# group contents from left to right: kind, master, tied inputs and their tie
set spare_pitch 14.0
set spare_flavor L
set group_cells {
    tie_low  TIELOx1   {}
    tie_high TIEHIx1   {}
    flop     SDFHx1    {D low}
    nand2_0  NAND2xp33 {A high B high}
    nand2_1  NAND2xp33 {A high B high}
    nor2_0   NOR2xp33  {A low B low}
    nor2_1   NOR2xp33  {A low B low}
    inv_0    INVxp33   {A low}
    inv_1    INVxp33   {A low}
    aoi22    AOI22xp33 {A1 low A2 low B1 low B2 low}
    oai22    OAI22xp33 {A1 low A2 low B1 low B2 low}
    xor2     XOR2xp5   {A low B low}
    buf_0    BUFx2     {A low}
    buf_1    BUFx2     {A low}
    delay    HB1xp67   {A low}
}
set group_width 0
foreach {kind master pins} $group_cells {
    set lib_master [$db findMaster ${master}_ASAP7_75t_$spare_flavor]
    if {$lib_master eq "NULL"} {
        error "spares: no master $master"
    }
    dict set spare_masters $kind $lib_master
    incr group_width [$lib_master getWidth]
}
# a point counts as moved once its group's centre lies further than this from it
set move_limit [expr {round(2.5 * $dbu)}]

# blocked stretches of each row: fixed cells (taps), macros with their halos, and the avoided regions
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]

set row_base [lindex [lsort -integer [lmap entry $rows { lindex $entry 2 }]] 0]
set obstacles {}
set areas {}
proc add_obstacle {x0 y0 x1 y1} {
    global obstacles row_base row_height
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {($y1 - 1 - $row_base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend obstacles $index [list $x0 $x1]
    }
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst isBlock]} {
        set halo_x [expr {round($macro_halo_x * $dbu)}]
        set halo_y [expr {round($macro_halo_y * $dbu)}]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        lappend areas [concat $keep_out keep-out]
        add_obstacle {*}$keep_out
    } else {
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set avoid_boxes {}
set avoid [open $::env(SPARE_AVOID)]
foreach line [split [read $avoid] \n] {
    if {[string match #* $line] || [string trim $line] eq "" || [string match x0* $line]} {
        continue
    }
    lassign [split $line \t] x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    lappend avoid_boxes $box
    lappend areas [concat $box congested]
    add_obstacle {*}$box
}
close $avoid

# free stretches of a row, between the obstacles that cross it
proc row_gaps {x0 y0 x1 y1} {
    global obstacles row_base row_height
    set index [expr {($y0 - $row_base) / $row_height}]
    set cuts {}
    if {[dict exists $obstacles $index]} {
        foreach cut [dict get $obstacles $index] {
            lassign $cut a c
            if {$a < $x1 && $c > $x0} {
                lappend cuts $cut
            }
        }
    }
    set gaps {}
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut a c
        if {$a > $start} {
            lappend gaps [list $start $a]
        }
        set start [expr {max($start, $c)}]
    }
    if {$start < $x1} {
        lappend gaps [list $start $x1]
    }
    return $gaps
}

# the legal place of a group nearest a point: row, left edge and distance from the point to its centre
proc nearest_room {px py} {
    global rows group_width row_height
    set best {}
    set best_distance Inf
    foreach entry [lsort -real -index 0 [lmap entry $rows {
            list [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2.0 - $py)}] $entry }]] {
        lassign $entry dy row
        if {$dy >= $best_distance} {
            break
        }
        lassign $row handle x0 y0 x1 y1 site_width
        foreach gap [row_gaps $x0 $y0 $x1 $y1] {
            lassign $gap g0 g1
            set low [expr {$x0 + (($g0 - $x0 + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$x0 + (($g1 - $x0 - $group_width) / $site_width) * $site_width}]
            if {$high < $low} {
                continue
            }
            set want [expr {$x0 + round(($px - $group_width / 2.0 - $x0) / double($site_width)) * $site_width}]
            set left [expr {min(max($want, $low), $high)}]
            set distance [expr {hypot($left + $group_width / 2.0 - $px, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row $left $distance]
            }
        }
    }
    return $best
}

proc point_reason {px py} {
    global macro_boxes areas
    foreach box $macro_boxes {
        lassign $box a b c d
        if {$px >= $a && $px < $c && $py >= $b && $py < $d} {
            return macro
        }
    }
    foreach area $areas {
        lassign $area a b c d kind
        if {$px >= $a && $px < $c && $py >= $b && $py < $d} {
            return $kind
        }
    }
    return narrow
}

# grid points: the L at the spare pitch, and the far-end region at half of it
set die_x [expr {round($replica_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set notch_x [expr {round($capture_width * $dbu)}]
set notch_y [expr {round($replica_height * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set points {}
set core_box [list $margin $margin [expr {$die_x - $margin}] [expr {$die_y - $margin}]]
set half [expr {$pitch / 2}]

# Points up to half a pitch beyond the core's edges are kept, so that every cell has the four
# points around it. They move inward like any point without room.
for {set y [expr {$margin + $half}]} {$y < $die_y - $margin + $half} {incr y $pitch} {
    for {set x [expr {$margin + $half}]} {$x < $die_x - $margin + $half} {incr x $pitch} {
        if {$y > $notch_y - $margin + $half && $x > $notch_x - $margin + $half} {
            continue
        }
        lappend points [list L $x $y]
    }
}
set far_end [lindex [[$block findRegion far_end] getBoundaries] 0]
set control_box [list [$far_end xMin] [$far_end yMin] [$far_end xMax] [$far_end yMax]]
# The control grid shares the L grid's points, which are not repeated, and reaches a quarter
# pitch beyond the region so that every cell in it has the four points around it.
set control_pitch [expr {$spare_pitch / 2}]
set reach [expr {$half / 2}]
for {set j -1} {$margin + $half + $j * $half < [$far_end yMax] + $reach} {incr j} {
    set y [expr {$margin + $half + $j * $half}]
    for {set i -1} {$margin + $half + $i * $half < [$far_end xMax] + $reach} {incr i} {
        set x [expr {$margin + $half + $i * $half}]
        if {$y < [$far_end yMin] - $reach || $x < [$far_end xMin] - $reach || ($i % 2 == 0 && $j % 2 == 0)} {
            continue
        }
        lappend points [list control $x $y]
    }
}

# Points with room at their place take it first. The others then move to the nearest room in
# order of distance, unless a group already stands no further away than that room.
set groups {}
set moved {}
set results {}
proc take_room {grid px py room status reason} {
    global groups group_width row_height results
    lassign $room row left distance
    set y0 [lindex $row 2]
    set number [llength $groups]
    lappend groups [list $number $row $left]
    add_obstacle $left $y0 [expr {$left + $group_width}] [expr {$y0 + $row_height}]
    lappend results [list $grid $px $py $number [expr {$left + $group_width / 2}] [expr {$y0 + $row_height / 2}] \
                         $distance $status $reason]
}
foreach point $points {
    lassign $point grid px py
    set room [nearest_room $px $py]
    if {$room eq ""} {
        error "spares: no room for a group anywhere"
    }
    if {[lindex $room 2] <= $move_limit} {
        take_room $grid $px $py $room placed room
    } else {
        lappend moved [list $grid $px $py [lindex $room 2] [point_reason $px $py]]
    }
}
foreach point [lsort -real -index 3 $moved] {
    lassign $point grid px py - reason
    set room [nearest_room $px $py]
    set served ""
    set served_distance Inf
    foreach group $groups {
        lassign $group number row left
        set gx [expr {$left + $group_width / 2.0}]
        set gy [expr {[lindex $row 2] + $row_height / 2.0}]
        set distance [expr {hypot($gx - $px, $gy - $py)}]
        if {$distance < $served_distance} {
            set served_distance $distance
            set served [list $number $gx $gy]
        }
    }
    if {$served_distance <= [lindex $room 2]} {
        lappend results [list $grid $px $py {*}$served $served_distance dropped $reason]
    } else {
        take_room $grid $px $py $room moved $reason
    }
}

# registers by clock port, for the spare flops' clocks
proc clock_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {CLK A} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne ""} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $clock]
    }
}
proc neighbourhood_clock {x y} {
    global registers dbu
    set reach [expr {10.0 * $dbu}]
    set counts {}
    set nearest ""
    set nearest_distance Inf
    foreach register $registers {
        lassign $register rx ry clock
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance <= $reach} {
            dict incr counts $clock
        }
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $clock
        }
    }
    if {[dict size $counts] == 0} {
        return $nearest
    }
    set best ""
    set best_count 0
    foreach clock [lsort [dict keys $counts]] {
        if {[dict get $counts $clock] > $best_count} {
            set best $clock
            set best_count [dict get $counts $clock]
        }
    }
    return $best
}

# cells, ties and the flop's clock and scan enable
set def_orient {R0 N MX FS MY FN R180 S}
set scan_enable [$block findNet scan_en]
set listing [open $layout_dir/2_spares.tsv w]
puts $listing "name\tgroup\tkind\tmaster\tx\ty\torient\tclock"
foreach group $groups {
    lassign $group number row left
    lassign $row handle x0 y0 x1 y1 site_width orient
    set tag [format %03d $number]
    set ties [dict create low [odb::dbNet_create $block spare_${tag}_low] high [odb::dbNet_create $block spare_${tag}_high]]
    set x $left
    set clock -
    foreach {kind master pins} $group_cells {
        set inst [odb::dbInst_create $block [dict get $spare_masters $kind] spare_${tag}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        switch $kind {
            tie_low {
                [$inst findITerm L] connect [dict get $ties low]
            }
            tie_high {
                [$inst findITerm H] connect [dict get $ties high]
            }
            flop {
                set clock [neighbourhood_clock $x $y0]
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                [$inst findITerm SE] connect $scan_enable
            }
        }
        foreach {pin tie} $pins {
            [$inst findITerm $pin] connect [dict get $ties $tie]
        }
        # the tree builder stops at a dont_touch flop, so only the others are held
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        puts $listing [join [list [$inst getName] $tag $kind [[$inst getMaster] getName] $x $y0 \
                                 [dict get $def_orient $orient] [expr {$kind eq "flop" ? $clock : "-"}]] \t]
        incr x [[$inst getMaster] getWidth]
    }
    dict for {tie net} $ties {
        $net setDoNotTouch 1
    }
}
close $listing

set listing [open $layout_dir/2_spare_points.tsv w]
puts $listing [format "# grid L pitch %.3f box %.3f %.3f %.3f %.3f" $spare_pitch {*}[lmap value $core_box { expr {$value / double($dbu)} }]]
puts $listing [format "# grid control pitch %.3f box %.3f %.3f %.3f %.3f" $control_pitch {*}[lmap value $control_box { expr {$value / double($dbu)} }]]
puts $listing "grid\tpoint_x\tpoint_y\tgroup\tgroup_x\tgroup_y\tdistance\tstatus\treason"
set counts {}
foreach result $results {
    lassign $result grid px py number gx gy distance status reason
    dict incr counts "$grid $status"
    puts $listing [format "%s\t%.3f\t%.3f\t%03d\t%.3f\t%.3f\t%.3f\t%s\t%s" $grid [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
                       $number [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [expr {$distance / double($dbu)}] $status $reason]
}
close $listing
puts "spares: [llength $groups] groups of [expr {[llength $group_cells] / 3}] cells, [llength $avoid_boxes] avoided regions"
dict for {key count} $counts {
    puts "spares: points $key $count"
}
