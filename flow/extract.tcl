set layout_dir $::env(LAYOUT_DIR)
set stage 5_final
if {[info exists ::env(EXTRACT_STAGE)]} {
    set stage $::env(EXTRACT_STAGE)
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$name.lef
}
read_def $layout_dir/$stage.def
source flow/setup.tcl

# The technology LEF gives the cuts no resistance, so they take the platform's via
# values, which its RC settings give in kohm for the estimates.
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "extract: no via resistance in the platform's RC settings"
}

# routed parasitics, one process model for both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/$stage.spef

# routed timing on the extracted wires at both corners, in both modes
read_spef $layout_dir/$stage.spef
set ::clock_tree_built 1
# the route stage's summary keeps the router's count, so an earlier stage's timing goes beside it
set summary_file $layout_dir/${stage}_summary.rpt
if {$stage ne "5_final"} {
    set summary_file $layout_dir/${stage}_extracted_summary.rpt
}
set summary [open $summary_file w]
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $layout_dir/${stage}_${mode}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $layout_dir/${stage}_${mode}_hold.rpt
    foreach delay {max min} {
        set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
        set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
        puts $summary [format "%s %s worst slack %.2f tns %.2f" $mode $delay $worst $total]
    }
}
close $summary
