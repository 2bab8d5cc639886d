set layout_dir $::env(LAYOUT_DIR)
set stage_input $layout_dir/4_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $layout_dir/5_final.odb
write_def $layout_dir/5_final.def
write_verilog $layout_dir/5_final.v
write_sdc $layout_dir/5_final.sdc

# routed timing on extracted wires at both corners, in both modes
# The platform's rules hold one process model, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/5_final.spef
read_spef $layout_dir/5_final.spef
set summary [open $layout_dir/5_final_summary.rpt w]
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $layout_dir/5_final_${mode}_setup.rpt
    report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $layout_dir/5_final_${mode}_hold.rpt
    foreach delay {max min} {
        with_output_to_variable worst {report_worst_slack -$delay -digits 2}
        with_output_to_variable total {report_tns -$delay -digits 2}
        puts $summary "$mode $delay [string trim $worst] [string trim $total]"
    }
}
close $summary
report_design_area
