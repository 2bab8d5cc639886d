set layout_dir $::env(LAYOUT_DIR)
set base_dir $::env(BASE_LAYOUT_DIR)
set stage_input $base_dir/5_final.odb
source flow/setup.tcl
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4
read_spef $base_dir/5_final.spef

set db [ord::get_db]
set block [ord::get_db_block]
set patch_cells {}
set patch_nets 0

# registers by their RTL names, which synthesis keeps ahead of a $ suffix
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0} {
        dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc exact {inst} {
    return [string map {\\ {} [ \\[ ] \\]} [$inst getName]]
}

proc register {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        error "wrap eco: no single register $name"
    }
    return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "wrap eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc new_net {} {
    global block patch_nets
    incr patch_nets
    return [odb::dbNet_create $block "eco_wrap_net_$patch_nets"]
}

# a new cell with its pins on the given nets; its output gets a new net unless one is given
proc add_cell {master pins {output_net ""}} {
    global db block patch_cells
    set cell [odb::dbInst_create $block [$db findMaster $master] "eco_wrap_[expr {[llength $patch_cells] + 1}]"]
    lappend patch_cells $cell
    dict for {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            if {$output_net eq ""} {
                set output_net [new_net]
            }
            $iterm connect $output_net
        }
    }
    return $output_net
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc cell_function {inst} {
    regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" kind
    return $kind
}

# registers and output ports that a cell's output reaches through logic
proc endpoints {inst} {
    set ends [dict create]
    set seen [dict create]
    set stack [list $inst]
    while {[llength $stack] > 0} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $cell]} {
            continue
        }
        dict set seen $cell 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                dict set ends [$bterm getName] 1
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[is_register $next] && [[$load getMTerm] getName] eq "SI"} {
                    dict set ends "[$next getName]/SI" 1
                } elseif {[is_register $next]} {
                    dict set ends [$next getName] 1
                } else {
                    lappend stack $next
                }
            }
        }
    }
    return [dict keys $ends]
}

# Kept ends are glob patterns of names without the escapes of the netlist. A scan input is
# always kept, so that no chain runs through the patch.
proc reaches_kept {ends kept_patterns} {
    set kept 0
    set other 0
    foreach end $ends {
        set end [string map {\\ {}} $end]
        set match [string match */SI $end]
        foreach pattern $kept_patterns {
            if {[string match $pattern $end]} {
                set match 1
            }
        }
        if {$match} {
            incr kept
        } else {
            incr other
        }
    }
    return [list $kept $other]
}

# The loads of a register's output that feed the changed function, found by the registers and
# ports that each reaches: loads that reach only kept ends stay, a buffer or inverter that feeds
# both kinds is looked through, and any other cell that feeds both stops the round.
# Returns {net inverted loads} groups, inverted telling that the net carries the complement.
proc changed_loads {net inverted kept_patterns} {
    set groups {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set cell [$iterm getInst]
        if {[is_register $cell]} {
            set ends [list [$cell getName]]
        } else {
            set ends [endpoints $cell]
        }
        lassign [reaches_kept $ends $kept_patterns] kept other
        if {$other == 0} {
            continue
        }
        if {$kept == 0} {
            lappend loads $iterm
            continue
        }
        set kind [cell_function $cell]
        if {$kind ni {INV BUF}} {
            error "wrap eco: [$cell getName] feeds both changed and kept registers"
        }
        set output [pin_net $cell Y]
        lappend groups {*}[changed_loads $output [expr {$kind eq "INV" ? !$inverted : $inverted}] $kept_patterns]
    }
    if {[llength $loads] > 0} {
        lappend groups [list $net $inverted $loads]
    }
    return $groups
}

# moves the loads to the output of a new gate whose first input is their old net
proc gate_loads {loads master first_pin other_pins} {
    set old_net [[lindex $loads 0] getNet]
    set gated [new_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    add_cell $master [dict merge [dict create $first_pin $old_net] $other_pins] $gated
}

# The D logic of a new register, copied from a sibling register whose next state has the same
# form: gates whose inputs trace back to a substituted net are copied with the replacement, and
# the rest of the sibling's cone, such as its enable, is shared.
proc copy_cone {net substitutions} {
    global copies
    set name [$net getName]
    if {[dict exists $substitutions $name]} {
        return [dict get $substitutions $name]
    }
    if {[dict exists $copies $name]} {
        return [dict get $copies $name]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [is_register $driver]} {
        return $net
    }
    set inputs [dict create]
    set changed 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input [copy_cone [$iterm getNet] $substitutions]
            dict set inputs [[$iterm getMTerm] getName] $input
            if {$input ne [$iterm getNet]} {
                set changed 1
            }
        }
    }
    if {!$changed} {
        dict set copies $name $net
        return $net
    }
    set copy [add_cell [[$driver getMaster] getName] $inputs]
    dict set copies $name $copy
    return $copy
}

# A new scan flop on its sibling's clock leaf and scan enable, placed after the sibling in its
# chain. The leaf must clock registers only, never the early leaves of the scheduled macros.
proc add_register {name sibling} {
    global db block patch_cells new_registers
    set clock_net [pin_net $sibling CLK]
    foreach iterm [$clock_net getITerms] {
        if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
            error "wrap eco: the leaf [$clock_net getName] of [$sibling getName] clocks a macro"
        }
    }
    set flop [odb::dbInst_create $block [$sibling getMaster] $name]
    lappend patch_cells $flop
    lappend new_registers $flop
    set output [new_net]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [pin_net $sibling SE]
    [$flop findITerm QN] connect $output
    set link [pin_net $sibling QN]
    set next ""
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    if {$next eq ""} {
        error "wrap eco: [$sibling getName] ends its scan chain"
    }
    [$flop findITerm SI] connect $link
    $next disconnect
    $next connect $output
    return $flop
}

# cells and nets before the change, for the frozen checks and the reroute
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
}
report_worst_slack -max > $layout_dir/4_wrap_before.rpt
report_worst_slack -min >> $layout_dir/4_wrap_before.rpt

remove_fillers
global_route -start_incremental

# the two new registers: WRAP in the hclk domain, and its copy in the core taken at START
set new_registers {}
set axis_wrap [add_register {u_ahb.axis_wrap$_DFFE_PP_} [register {u_ahb.axis_step[0]}]]
set phase_wrap [add_register {u_search.phase_wrap$_DFFE_PP_} [register u_search.measure]]
set axis_wrap_n [pin_net $axis_wrap QN]
set phase_wrap_n [pin_net $phase_wrap QN]

# AXIS 0 bit 31 is written like AXIS 0's step bit 0, from data bit 31
proc port_signal {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [cell_function [[lindex $loads 0] getInst]] eq "BUF"} {
        return [pin_net [[lindex $loads 0] getInst] Y]
    }
    return $net
}
set copies [dict create]
set substitutions [dict create \
    [[port_signal {hwdata[24]}] getName] [port_signal {hwdata[31]}] \
    {hwdata[24]} [[$block findBTerm {hwdata[31]}] getNet] \
    [[pin_net [register {u_ahb.axis_step[0]}] QN] getName] $axis_wrap_n]
[$axis_wrap findITerm D] connect [copy_cone [pin_net [register {u_ahb.axis_step[0]}] D] $substitutions]

# the core's copy is taken at START like the measure command
set copies [dict create]
set substitutions [dict create \
    [[pin_net [register u_ahb.command_measure] QN] getName] $axis_wrap_n \
    [[pin_net [register u_search.measure] QN] getName] $phase_wrap_n]
[$phase_wrap findITerm D] connect [copy_cone [pin_net [register u_search.measure] D] $substitutions]

set axis_wrap_q [add_cell INVx1_ASAP7_75t_R [dict create A $axis_wrap_n]]
set phase_wrap_q [add_cell INVx1_ASAP7_75t_R [dict create A $phase_wrap_n]]

# read-back: AXIS 0 bit 31, and ID version 2 in bits 7:4
set index_n {}
foreach bit {0 1 2 3 4} {
    lappend index_n [pin_net [register "u_ahb.data_index\[$bit\]"] QN]
}
set index_low_zero [add_cell AND4x1_ASAP7_75t_R [dict create A [lindex $index_n 0] B [lindex $index_n 1] \
    C [lindex $index_n 2] D [lindex $index_n 3]]]
set index_high_wrap [add_cell NOR2x1_ASAP7_75t_R [dict create A [lindex $index_n 4] B $axis_wrap_n]]
set id_selected_n [add_cell NAND2x1_ASAP7_75t_R [dict create A $index_low_zero B [lindex $index_n 4]]]

proc read_data_loads {bit} {
    global block
    set net [[$block findBTerm "hrdata\[$bit\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [cell_function [$iterm getInst]] eq "BUF"} {
            return [list [[$iterm getInst] findITerm A]]
        }
    }
    error "wrap eco: hrdata\[$bit\] has no output buffer"
}
gate_loads [read_data_loads 31] AO21x1_ASAP7_75t_R B [dict create A1 $index_low_zero A2 $index_high_wrap]
gate_loads [read_data_loads 5] AO21x1_ASAP7_75t_R B [dict create A1 $index_low_zero A2 [lindex $index_n 4]]
gate_loads [read_data_loads 4] AND2x2_ASAP7_75t_R A [dict create B $id_selected_n]

# The start check sees the phase axis as 0 to 63 with WRAP set. The read-back, the core's copy
# and the registers' own hold keep the written bounds.
proc bound_seen {register kept one wrap wrap_n} {
    foreach group [changed_loads [pin_net $register QN] 1 $kept] {
        lassign $group net inverted loads
        # forced to one: complement AND ~wrap, true OR wrap; forced to zero the other way round
        if {$inverted != $one} {
            gate_loads $loads OR2x2_ASAP7_75t_R A [dict create B $wrap]
        } else {
            gate_loads $loads AND2x2_ASAP7_75t_R A [dict create B $wrap_n]
        }
    }
}
foreach bit {0 1 2 3 4 5} {
    set kept [list {u_ahb.axis_min*} {u_ahb.axis_max*} {u_search.low_bound*} {u_search.high_bound*} {hrdata*}]
    bound_seen [register "u_ahb.axis_min\[$bit\]"] $kept 0 $axis_wrap_q $axis_wrap_n
    bound_seen [register "u_ahb.axis_max\[$bit\]"] $kept 1 $axis_wrap_q $axis_wrap_n
}

# the search's phase bounds, 0 and 63 with WRAP set
foreach bit {0 1 2 3 4 5} {
    set low [register "u_search.low_bound\[$bit\]"]
    set high [register "u_search.high_bound\[$bit\]"]
    bound_seen $low [list [exact $low]] 0 $phase_wrap_q $phase_wrap_n
    bound_seen $high [list [exact $high]] 1 $phase_wrap_q $phase_wrap_n
}

# On the phase axis with WRAP set the candidates drop their borrow and carry; at a step of 32
# (shift 5) the carry is forced so that only c - S is tried.
set axis_n {}
set shift_n {}
foreach bit {0 1 2} {
    lappend axis_n [pin_net [register "u_search.axis\[$bit\]"] QN]
    lappend shift_n [pin_net [register "u_search.shift\[$bit\]"] QN]
}
set wrapping [add_cell AND4x1_ASAP7_75t_R [dict create A $phase_wrap_q B [lindex $axis_n 0] C [lindex $axis_n 1] D [lindex $axis_n 2]]]
set wrapping_n [add_cell INVx1_ASAP7_75t_R [dict create A $wrapping]]
set shift_ends [add_cell NOR2x1_ASAP7_75t_R [dict create A [lindex $shift_n 0] B [lindex $shift_n 2]]]
set carry_forced_n [add_cell NAND3x1_ASAP7_75t_R [dict create A $wrapping B [lindex $shift_n 1] C $shift_ends]]

set minus [register {u_search.minus[6]}]
foreach group [changed_loads [pin_net $minus QN] 1 [list [exact $minus]]] {
    lassign $group net inverted loads
    if {$inverted} {
        gate_loads $loads OR2x2_ASAP7_75t_R A [dict create B $wrapping]
    } else {
        gate_loads $loads AND2x2_ASAP7_75t_R A [dict create B $wrapping_n]
    }
}
set plus [register {u_search.plus[6]}]
foreach group [changed_loads [pin_net $plus QN] 1 [list [exact $plus]]] {
    lassign $group net inverted loads
    if {$inverted} {
        gate_loads $loads OA21x2_ASAP7_75t_R A1 [dict create A2 $wrapping B $carry_forced_n]
    } else {
        set carry_forced [add_cell INVx1_ASAP7_75t_R [dict create A $carry_forced_n]]
        gate_loads $loads AO21x1_ASAP7_75t_R A1 [dict create A2 $wrapping_n B $carry_forced]
    }
}

foreach cell $patch_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
            $iterm connect [$block findNet VDD]
        } elseif {[$iterm getSigType] eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }
}
puts "wrap eco: [llength $patch_cells] cells and $patch_nets nets added"

# New cells start at the middle of the placed cells that they share nets with, scan enables
# and clocks aside, and take the nearest free sites. A cell that meets only new cells waits for them.
proc cell_centre {cell} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $cell && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [$inst getLocation] ox oy
                set x [expr {$x + $ox}]
                set y [expr {$y + $oy}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}
set unplaced $patch_cells
foreach pass {1 2 3 4 5 6} {
    set waiting {}
    foreach cell $unplaced {
        set centre [cell_centre $cell]
        if {$centre eq ""} {
            lappend waiting $cell
            continue
        }
        $cell setLocation {*}$centre
        $cell setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "wrap eco: [llength $unplaced] new cells meet no placed cell"
}

detailed_placement
check_placement

# every start cell keeps its place and orientation
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            puts "wrap eco: start cell $name moved from $location to [$inst getLocation]"
            incr moved
        }
    }
}
if {$moved > 0} {
    error "wrap eco: $moved start cells moved"
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# a net whose pins changed is routed again
set touched_nets [dict create]
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched_nets $name 1
    }
}
foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/4_wrap_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

set report [open $layout_dir/4_wrap_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set summary [open $layout_dir/4_wrap_route_summary.rpt w]
puts $summary "router violations $markers"
close $summary

filler_placement $filler_masters
global_connect
check_placement

# the patch as made, cell by cell
set changes [open $layout_dir/4_wrap_changes.rpt w]
puts $changes "cells added [llength $patch_cells]"
puts $changes "nets with changed pins [dict size $touched_nets]"
foreach cell $patch_cells {
    puts $changes "[$cell getName] [[$cell getMaster] getName] [$cell getLocation]"
}
close $changes

write_db $layout_dir/4_wrap.odb
write_def $layout_dir/4_wrap.def
write_verilog $layout_dir/4_wrap.v
