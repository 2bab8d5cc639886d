set layout_dir $::env(LAYOUT_DIR)
set stage_input $layout_dir/4_route.odb
source flow/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(REPAIR_HOOK)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# the routed design's own extraction, for every net that the repair leaves alone
read_spef $layout_dir/4_route.spef
report_worst_slack -max > $layout_dir/4_eco_summary.rpt
report_worst_slack -min >> $layout_dir/4_eco_summary.rpt
report_tns -max >> $layout_dir/4_eco_summary.rpt

# pins of every signal net, and cells with their sizes and places, before the repair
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

proc mark_cell_nets {inst nets_name} {
    upvar $nets_name nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}

set block [ord::get_db_block]
set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# repair on the extracted wires, new cells placed among the locked ones
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_no_moves
repair_timing -hold -hold_margin $eco_hold_margin

# a cell that changed width is free to move
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        lassign [dict get $cells_before $name] width location status
        if {$width != [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus $status
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# A net whose pins changed, or whose cells changed size or moved, is routed again.
set touched_nets [dict create]
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched_nets $name 1
    }
}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr changed_cells
        mark_cell_nets $inst touched_nets
        continue
    }
    lassign [dict get $cells_before $name] width location status
    if {$width != [[$inst getMaster] getWidth] || $location ne [$inst getLocation]} {
        incr changed_cells
        mark_cell_nets $inst touched_nets
    }
}
foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed_cells cells added, resized or moved, [dict size $touched_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $layout_dir/4_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

set report [open $layout_dir/4_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set summary [open $layout_dir/4_eco_route_summary.rpt w]
puts $summary "router violations $markers"
close $summary
set changes [open $layout_dir/4_eco_changes.rpt w]
puts $changes "cells added, resized or moved $changed_cells"
puts $changes "nets routed again [dict size $touched_nets]"
close $changes

filler_placement $filler_masters
global_connect
check_placement

write_db $layout_dir/4_eco.odb
write_def $layout_dir/4_eco.def
write_verilog $layout_dir/4_eco.v
