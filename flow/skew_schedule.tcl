# sinks clocked early on purpose: group, clock, master, pin, offset in ps
set scheduled_groups {
    capture_read  core_clk fakeregfile_128x64 rclk -80.0
    capture_write cap_clk  fakeregfile_128x64 wclk -80.0
    trial_log     core_clk fakeram_256x64     clk  -60.0
}

proc scheduled_pins {master_name pin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend pins [$inst findITerm $pin]
        }
    }
    return $pins
}

# The read group's pins stay on the tree, which builds their offset as skew from a latency set
# on them: the capture leg lies furthest from the core_clk pin, and no buffer chain of its own
# reached the offset. The other groups leave the tree builder's view and are hung on buffers
# after it, so the builder balances the registers alone.
set tree_groups {capture_read}

proc set_tree_latencies {} {
    global scheduled_groups tree_groups
    foreach {group clock master pin offset} $scheduled_groups {
        if {$group in $tree_groups} {
            set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "name == $pin"]
            set_clock_latency -clock $clock $offset $pins
        }
    }
}

proc detach_scheduled_sinks {} {
    global scheduled_groups scheduled_nets tree_groups
    set scheduled_nets {}
    foreach {group clock master pin offset} $scheduled_groups {
        if {$group in $tree_groups} {
            continue
        }
        foreach iterm [scheduled_pins $master $pin] {
            dict set scheduled_nets $group [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}

proc clock_arrival {pin_name clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {int($x / [llength $pins])}] [expr {int($y / [llength $pins])}]
}

proc driver_arrival {net clock corner} {
    foreach bterm [$net getBTerms] {
        return [clock_arrival [$bterm getName] $clock $corner]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock $corner]
        }
    }
    return 0.0
}

# tree nets of one clock with the arrival at their driver
proc tree_taps {clock corner} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || !([$net getName] eq $clock || [string match "clknet_*_$clock" [$net getName]])} {
            continue
        }
        # a grade whose clock ports drive one root buffer hangs nothing else on the port's net
        if {$::clock_root_master ne "" && [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set arrival [clock_arrival [$bterm getName] $clock $corner]
            if {$arrival ne ""} {
                lappend taps [list $net $arrival [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set arrival [clock_arrival "[$driver getName]/[[$iterm getMTerm] getName]" $clock $corner]
            if {$arrival ne ""} {
                lappend taps [list $net $arrival [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
            }
        }
    }
    return $taps
}

# macros of one channel share a buffer, fed from the tree net whose arrival plus the buffer's own delay is nearest the target
# macros whose clock pins lie within reach of a set's first pin, in x and in y, share a buffer
proc channel_sets {pins reach_x reach_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sets {}
    foreach iterm [lsort -command compare_pin_place $pins] {
        set box [$iterm getBBox]
        set placed 0
        for {set index 0} {$index < [llength $sets]} {incr index} {
            set first [[lindex $sets $index 0] getBBox]
            if {abs([$first xMin] - [$box xMin]) <= $reach_x * $dbu && abs([$first yMin] - [$box yMin]) <= $reach_y * $dbu} {
                lset sets $index end+1 $iterm
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend sets [list $iterm]
        }
    }
    return $sets
}

proc compare_pin_place {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a yMin] != [$b yMin]} {
        return [expr {[$a yMin] < [$b yMin] ? -1 : 1}]
    }
    expr {[$a xMin] < [$b xMin] ? -1 : ([$a xMin] > [$b xMin] ? 1 : 0)}
}

proc tap_cost {tap target buffer_delay x y dbu} {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    expr {abs($arrival + $buffer_delay - $target) + 0.1 * $distance}
}

# tree nets ordered by how near their arrival plus the buffer's own delay comes to the target,
# with a small charge for distance
proc ranked_taps {taps target buffer_delay x y dbu} {
    set costed {}
    foreach tap $taps {
        lappend costed [list [lindex $tap 0] [tap_cost $tap $target $buffer_delay $x $y $dbu]]
    }
    lmap entry [lsort -real -index 1 $costed] {lindex $entry 0}
}

proc choose_tap {taps target buffer_delay x y dbu} {
    lindex [ranked_taps $taps $target $buffer_delay $x $y $dbu] 0
}

proc new_clock_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # an instance and a net of one name cannot both stand in a Verilog netlist
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc output_net {inst} {
    [$inst findITerm Y] getNet
}

# a trunk stands beside the driver of its tree net, so the tree sees a short stub and the
# trunk drives the long wire to its group
proc move_to_driver {inst net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [[$iterm getInst] getLocation]
            $inst setLocation {*}$location
            return
        }
    }
}

proc connect_input {inst net} {
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    if {[string match *_clock_trunk [$inst getName]]} {
        move_to_driver $inst $net
    }
}

# The cap_clk pin lies beside the capture leg, so the write group's buffers hang straight on it.
# That loads the pin's net and makes the cap_clk registers later, which the offset needs.
set untrunked_groups {capture_write}

# Sinks that share a buffer: a row of macros, or the two macros of a pair, whose clock pins face
# each other across the channel. Reach in microns, x then y.
set group_reach {
    capture_write {10 10}
    trial_log     {200 10}
}

# A trunked group gets a trunk buffer beside the driver of one tree net, so the tree sees one
# short load, and a buffer for each row of macros behind it.
proc attach_scheduled_sinks {buffer_master trunk_master stage_delay} {
    global scheduled_groups scheduled_targets scheduled_buffers scheduled_trunks untrunked_groups group_reach tree_groups
    source /opt/signoff/sdc.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scheduled_targets {}
    set scheduled_buffers {}
    set scheduled_trunks {}
    foreach {group clock master_name pin offset} $scheduled_groups {
        if {$group in $tree_groups} {
            continue
        }
        set mean [mean_clock_arrival $clock slow]
        set target [expr {$mean + $offset}]
        dict set scheduled_targets $group [list $clock $mean $target]
        set pins [scheduled_pins $master_name $pin]
        set taps [tree_taps $clock slow]

        set trunk ""
        if {$group ni $untrunked_groups} {
            lassign [centroid $pins] x y
            set trunk [new_clock_cell $trunk_master "${group}_clock_trunk" $x $y]
            connect_input $trunk [choose_tap $taps $target [expr {2 * $stage_delay}] $x $y $dbu]
        }
        dict set scheduled_trunks $group $trunk

        set index 0
        foreach channel [channel_sets $pins {*}[dict get $group_reach $group]] {
            lassign [centroid $channel] x y
            set buffer [new_clock_cell $buffer_master "${group}_clock_buffer_$index" $x $y]
            if {$trunk ne ""} {
                connect_input $buffer [output_net $trunk]
            } else {
                connect_input $buffer [choose_tap $taps $target $stage_delay $x $y $dbu]
            }
            foreach iterm $channel {
                $iterm connect [output_net $buffer]
            }
            dict lappend scheduled_buffers $group $buffer
            incr index
        }
        puts [format "skew schedule: %s on %s, mean %.1f ps, target %.1f ps, %s, %d buffers" $group $clock \
                  $mean $target [expr {$trunk eq "" ? "no trunk" : "trunk on [[[$trunk findITerm A] getNet] getName]"}] $index]
    }
}

proc sink_arrivals {buffer clock} {
    set arrivals {}
    foreach iterm [[output_net $buffer] getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend arrivals [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock slow]
        }
    }
    return $arrivals
}

proc midrange {values} {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

proc buffer_midrange {buffer clock} {
    midrange [sink_arrivals $buffer $clock]
}

proc group_midrange {group clock} {
    global scheduled_buffers
    set arrivals {}
    foreach buffer [dict get $scheduled_buffers $group] {
        lappend arrivals {*}[sink_arrivals $buffer $clock]
    }
    midrange $arrivals
}

# the tree net, of the four ranked first, that brings a measured arrival nearest its target
proc retap {inst clock target measure} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set achieved [uplevel #0 $measure]
    set own_delay [expr {$achieved - [driver_arrival $input $clock slow]}]
    set box [$inst getBBox]
    set candidates [lrange [ranked_taps [tree_taps $clock slow] $target $own_delay [$box xMin] [$box yMin] \
                            [$block getDbUnitsPerMicron]] 0 3]
    set best_tap $input
    set best_error [expr {abs($achieved - $target)}]
    foreach tap $candidates {
        connect_input $inst $tap
        estimate_parasitics -placement
        set error [expr {abs([uplevel #0 $measure] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_tap $tap
        }
    }
    connect_input $inst $best_tap
    estimate_parasitics -placement
}

# the size of one cell that brings a measured arrival nearest its target
proc size_to_target {inst masters target measure} {
    set best_master [$inst getMaster]
    set best_error 1e9
    foreach name $masters {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set error [expr {abs([uplevel #0 $measure] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_master [$inst getMaster]
        }
    }
    $inst swapMaster $best_master
}

# Setup repair moves the trees a little, so each group's trunk, or each buffer of an untrunked
# group, is moved to the tree net that takes out the error and sized, and then every channel
# buffer is sized.
proc trim_scheduled_sinks {masters} {
    global scheduled_groups scheduled_targets scheduled_buffers scheduled_trunks tree_groups
    foreach {group clock master_name pin offset} $scheduled_groups {
        if {$group in $tree_groups} {
            continue
        }
        set mean [mean_clock_arrival $clock slow]
        set target [expr {$mean + $offset}]
        dict set scheduled_targets $group [list $clock $mean $target]
        set trunk [dict get $scheduled_trunks $group]
        if {$trunk ne ""} {
            retap $trunk $clock $target [list group_midrange $group $clock]
            size_to_target $trunk $masters $target [list group_midrange $group $clock]
        }
        foreach buffer [dict get $scheduled_buffers $group] {
            if {$trunk eq ""} {
                retap $buffer $clock $target [list buffer_midrange $buffer $clock]
            }
            size_to_target $buffer $masters $target [list buffer_midrange $buffer $clock]
        }
    }
}

# planned against achieved latency of each group at one corner
proc report_scheduled_sinks {corner} {
    global scheduled_groups scheduled_targets
    set rows {}
    foreach {group clock master_name pin offset} $scheduled_groups {
        set arrivals {}
        foreach iterm [scheduled_pins $master_name $pin] {
            lappend arrivals [clock_arrival "[[$iterm getInst] getName]/$pin" $clock $corner]
        }
        set mean [mean_clock_arrival $clock $corner]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        lappend rows [format "%-14s %-9s %7.1f %7.1f %7.1f %7.1f %7.1f" $group $clock $mean $offset \
                          [expr {$low - $mean}] [expr {$high - $mean}] [expr {($low + $high) / 2.0 - $mean - $offset}]]
    }
    return $rows
}
