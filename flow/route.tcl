set layout_dir $::env(LAYOUT_DIR)
set stage_input $layout_dir/3_cts.odb
source flow/setup.tcl
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# global route with a quarter of each layer kept for detailed routing
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $layout_dir/4_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 3
detailed_placement
global_route -start_incremental
global_route -end_incremental

report_worst_slack -max > $layout_dir/4_global_route_summary.rpt
report_worst_slack -min >> $layout_dir/4_global_route_summary.rpt
report_tns -max >> $layout_dir/4_global_route_summary.rpt

# detailed route
detailed_route -output_drc $layout_dir/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

# the router's markers left at the end, counted for CI
set report [open $layout_dir/4_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set summary [open $layout_dir/4_route_summary.rpt w]
puts $summary "router violations $markers"
close $summary

# fill every free site
filler_placement $filler_masters
global_connect
check_placement

write_db $layout_dir/4_route.odb
write_def $layout_dir/4_route.def
write_verilog $layout_dir/4_route.v
