set layout_dir $::env(LAYOUT_DIR)
set stage_input $layout_dir/2_place.odb
source flow/setup.tcl
source $::env(LAYOUT_HOOK)
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires on M5, whose resistance is a third of the platform's default clock value
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# trees for the flops and the read group, then the other scheduled groups on their own buffers
# The tree is built of low-threshold buffers, which cut insertion delay by about a fifth.
source flow/skew_schedule.tcl
source flow/regions.tcl
remove_regions
detach_scheduled_sinks
set_tree_latencies
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
    -max_skew 40 -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_diameter -latency_as_skew
set_propagated_clock [all_clocks]
if {$clock_root_master ne ""} {
    source flow/clock_ports.tcl
    set clock_roots [move_clock_roots $clock_root_master]
    detailed_placement
    hold_clock_roots $clock_roots
}
estimate_parasitics -placement
set ::clock_tree_built 1
attach_scheduled_sinks BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L 20.0
if {$clock_root_master ne ""} {
    set capture_tree_delay [delay_clock_tree cap_clk BUFx4_ASAP7_75t_L]
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree
read_sdc constraints/func.sdc
report_worst_slack -max > $layout_dir/3_cts_tree_summary.rpt
report_tns -max >> $layout_dir/3_cts_tree_summary.rpt
repair_timing -setup -setup_margin $tree_setup_margin

# Setup repair also moves register clocks, so the scheduled groups are trimmed to the new means
# after it. Hold repair touches data paths alone.
set schedule_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach round {1 2 3 4} {
    if {$clock_root_master ne ""} {
        size_tree_delay $capture_tree_delay $schedule_masters capture_write cap_clk -80.0
    }
    trim_scheduled_sinks $schedule_masters
    detailed_placement
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

set schedule [open $layout_dir/3_cts_schedule.rpt w]
puts $schedule "group          clock       mean  offset     low    high   error"
foreach row [report_scheduled_sinks slow] {
    puts $schedule $row
}
close $schedule

report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $layout_dir/3_cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > $layout_dir/3_cts_hold.rpt
report_worst_slack -max > $layout_dir/3_cts_summary.rpt
report_worst_slack -min >> $layout_dir/3_cts_summary.rpt
report_tns -max >> $layout_dir/3_cts_summary.rpt
report_design_area >> $layout_dir/3_cts_summary.rpt

write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def
