set layout_dir $::env(LAYOUT_DIR)
set stage_input $layout_dir/4_wrap.odb
source flow/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(REPAIR_HOOK)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# the low-threshold flavour joins the libraries that repair may choose from
if {[[ord::get_db] findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
lappend filler_masters DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
set wrap_setup_margin 10
set wrap_hold_margin 3

# the patched design's own extraction
read_spef $layout_dir/4_wrap.spef
report_worst_slack -max > $layout_dir/4_wrap_repair_before.rpt
report_worst_slack -min >> $layout_dir/4_wrap_repair_before.rpt
report_tns -max >> $layout_dir/4_wrap_repair_before.rpt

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

# The block's own cells stay locked where they stand. The patch's cells are new and free.
set block [ord::get_db_block]
set pins_before [net_pins $block]
set cells_before [dict create]
set start_cells {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    dict set cells_before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![string match eco_wrap_* $name] && $name ni {{u_ahb.axis_wrap$_DFFE_PP_} {u_search.phase_wrap$_DFFE_PP_}}} {
        lappend start_cells $inst
        $inst setPlacementStatus LOCKED
    }
}

remove_fillers
global_route -start_incremental

# first the new cells alone: sizes, flavours and buffers
foreach inst $start_cells {
    $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $wrap_setup_margin {*}$repair_no_moves -skip_last_gasp {*}$repair_no_rebuild \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
foreach inst $start_cells {
    $inst setDoNotTouch 0
}

# then the block's cells by threshold flavour alone, which keeps their footprint and wiring
repair_timing -setup -setup_margin $wrap_setup_margin -sequence vt_swap -match_cell_footprint -skip_last_gasp
repair_timing -hold -hold_margin $wrap_hold_margin {*}$hold_missed_only -match_cell_footprint -skip_last_gasp {*}$repair_no_moves
report_worst_slack -max > $layout_dir/4_wrap_repair_estimate.rpt
report_worst_slack -min >> $layout_dir/4_wrap_repair_estimate.rpt

detailed_placement
check_placement

# every start cell keeps its place and orientation
set moved 0
foreach inst $start_cells {
    lassign [dict get $cells_before [$inst getName]] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts "wrap repair: start cell [$inst getName] moved from $location to [$inst getLocation]"
        incr moved
    }
}
if {$moved > 0} {
    error "wrap repair: $moved start cells moved"
}
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}

# nets whose pins changed, or whose cells changed master, are routed again
set touched_nets [dict create]
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched_nets $name 1
    }
}
set resized 0
set added 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/4_wrap_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

set report [open $layout_dir/4_wrap_repair_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set summary [open $layout_dir/4_wrap_repair_route_summary.rpt w]
puts $summary "router violations $markers"
close $summary
set changes [open $layout_dir/4_wrap_repair_changes.rpt w]
puts $changes "cells added $added"
puts $changes "cells with another master $resized"
puts $changes "nets routed again [dict size $touched_nets]"
close $changes

filler_placement $filler_masters
global_connect
check_placement

write_db $layout_dir/4_wrap_repair.odb
write_def $layout_dir/4_wrap_repair.def
write_verilog $layout_dir/4_wrap_repair.v
