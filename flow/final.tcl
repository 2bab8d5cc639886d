set layout_dir $::env(LAYOUT_DIR)
set stage_input $layout_dir/4_route.odb
if {[info exists ::env(ROUTED_STAGE)]} {
    set stage_input $layout_dir/$::env(ROUTED_STAGE).odb
}
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# routed design for extraction, sign-off and the views
write_db $layout_dir/5_final.odb
write_def $layout_dir/5_final.def
write_verilog $layout_dir/5_final.v
write_sdc $layout_dir/5_final.sdc
report_design_area
