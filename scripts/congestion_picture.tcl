# a failing command leaves the viewer open, so inputs are checked first and the session exits on its own
foreach name {LAYOUT_DIR CONGESTION_TABLE SPARE_AVOID CONGESTION_PNG} {
    if {![info exists ::env($name)]} {
        puts stderr "congestion picture: $name is not set"
        exit 1
    }
}
set def_file $::env(LAYOUT_DIR)/3_cts.def
foreach file [list $def_file $::env(CONGESTION_TABLE) $::env(SPARE_AVOID)] {
    if {![file isfile $file]} {
        puts stderr "congestion picture: missing file $file"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$name.lef
}
read_def $def_file
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# die outline
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA (.*);} $line -> outline]} {
        break
    }
}
close $handle
set corners [regexp -all -inline {\-?\d+} $outline]
if {[llength $corners] == 4} {
    lassign $corners x0 y0 x1 y1
    set corners [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
}
set edges {}
foreach {xa ya} $corners {xb yb} [concat [lrange $corners 2 end] [lrange $corners 0 1]] {
    if {$xa == $xb} {
        lappend edges [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
    }
}

# the table's gcells, horizontal figures on M2 and vertical on M3
set handle [open $::env(CONGESTION_TABLE)]
set gcells {}
set xs {}
set ys {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "x0*" $line]} {
        continue
    }
    lassign $line x0 y0 x1 y1
    lappend gcells $line
    dict set xs [expr {round($x0 * $microns)}] 1
    dict set ys [expr {round($y0 * $microns)}] 1
}
close $handle
set xs [lsort -integer [dict keys $xs]]
set ys [lsort -integer [dict keys $ys]]
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX [lindex $xs 0] [llength $xs] [expr {[lindex $xs 1] - [lindex $xs 0]}]
$grid addGridPatternY [lindex $ys 0] [llength $ys] [expr {[lindex $ys 1] - [lindex $ys 0]}]
set horizontal [[ord::get_db_tech] findLayer M2]
set vertical [[ord::get_db_tech] findLayer M3]
foreach line $gcells {
    lassign $line x0 y0 x1 y1 horizontal_usage horizontal_capacity vertical_usage vertical_capacity
    set x [expr {round(($x0 + $x1) / 2 * $microns)}]
    set y [expr {round(($y0 + $y1) / 2 * $microns)}]
    set crossings 0
    foreach edge $edges {
        lassign $edge edge_x edge_low edge_high
        if {$edge_x > $x && $y >= $edge_low && $y < $edge_high} {
            incr crossings
        }
    }
    # gcells outside the die keep no capacity, so the map leaves them blank
    if {$crossings % 2 == 0} {
        continue
    }
    set i [lsearch -sorted -integer $xs [expr {round($x0 * $microns)}]]
    set j [lsearch -sorted -integer $ys [expr {round($y0 * $microns)}]]
    $grid setCapacity $horizontal $i $j $horizontal_capacity
    $grid setUsage $horizontal $i $j $horizontal_usage
    $grid setCapacity $vertical $i $j $vertical_capacity
    $grid setUsage $vertical $i $j $vertical_usage
}

# avoid boxes
set handle [open $::env(SPARE_AVOID)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "x0*" $line]} {
        continue
    }
    lassign $line x0 y0 x1 y1
    gui::add_ruler $x0 $y0 $x1 $y0
    gui::add_ruler $x1 $y0 $x1 $y1
    gui::add_ruler $x1 $y1 $x0 $y1
    gui::add_ruler $x0 $y1 $x0 $y0
}
close $handle

gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 50
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible false
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($microns)}] [expr {[$die yMin] / double($microns)}] \
               [expr {[$die xMax] / double($microns)}] [expr {[$die yMax] / double($microns)}]]
save_image -area $area -resolution 0.2 [file normalize $::env(CONGESTION_PNG)]
exit
