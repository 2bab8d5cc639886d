set layout_dir $::env(LAYOUT_DIR)
set stage_input $layout_dir/1_floorplan.odb
source flow/setup.tcl
source $::env(LAYOUT_HOOK)
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# scan flops in place of plain ones before any placement
source flow/scan_insert.tcl

# global placement, then chains by location
global_placement -timing_driven -density 0.68
if {[info exists ::env(SPARE_STAGE)]} {
    source $::env(SPARE_STAGE)
}
source flow/scan_stitch.tcl

# a buffer on every port, so the block's logic sees its own drive and load at each pin
buffer_ports -inputs -outputs

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
source flow/regions.tcl
join_regions
detailed_placement
check_placement

# placed timing at the slow corner, ideal clocks
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded > $layout_dir/2_place_setup.rpt
report_worst_slack -max > $layout_dir/2_place_summary.rpt
report_tns -max >> $layout_dir/2_place_summary.rpt
report_design_area >> $layout_dir/2_place_summary.rpt

write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
write_verilog $layout_dir/2_place.v
