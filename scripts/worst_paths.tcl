# session settings
foreach name {SIGNOFF_DIR MODE CORNER OUTPUT FLOW_HOME SPEF} {
    if {![info exists ::env($name)]} {
        error "worst paths: $name is not set"
    }
}
set signoff_dir $::env(SIGNOFF_DIR)
set mode $::env(MODE)
set timing_corner $::env(CORNER)
set output $::env(OUTPUT)
if {$mode ni {func shift}} {
    error "worst paths: unknown mode $mode"
}
if {$timing_corner ni {SS FF}} {
    error "worst paths: unknown corner $timing_corner"
}
set check [dict get {SS max FF min} $timing_corner]

# inputs, the ones that the sign-off times this corner with
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set def_file $signoff_dir/layout/final.def
set spef_file $::env(SPEF)
set sdc_file constraints/$mode.sdc
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file isfile $file]} {
        error "worst paths: missing file $file"
    }
}

# libraries
# the kit's full adders have timing groups from their output CON to SN, and the timer warns at each
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    set files {}
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_${timing_corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${timing_corner}_nldm_220123.lib
    foreach file $files {
        # the sign-off times with its own edited copy where it made one (the clock gates' conditions)
        if {[file isfile $signoff_dir/liberty$file]} {
            set file $signoff_dir/liberty$file
        }
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# layout and parasitics
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef fakeregfile_128x64.lef
             fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file
read_spef $spef_file

# constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC times the clock trees while it is read, and the net models reduced then would stay.
# Reading the parasitics again replaces them, as the sign-off does.
read_spef $spef_file

proc objects {kind args} {
    set found {}
    foreach pattern $args {
        set matched [get_$kind -quiet $pattern]
        if {[llength $matched] == 0} {
            error "worst paths: no $kind match $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# path classes
# each class is a list of report_checks filters, and its worst path is the worst of them all
set capture_read [objects pins g_bank*.u_macro/rclk]
set pair_registers [objects pins u_replay.pair_data*/D]
set broadcast [objects pins u_replay.corner_*/CLK u_replay.beat_*/CLK]
set broadcast_loads [objects pins u_replay.beat_*/D g_replica*.u_replica.*/D]
set ffe_sources [objects pins g_replica*.u_replica.u_ffe.*/CLK g_replica*.u_replica.candidate_taps*/CLK]
set ffe_registers [objects pins g_replica*.u_replica.u_ffe.*/D]
set decisions [objects pins g_replica*.u_replica.u_dfe.decision\[*/CLK]
set decision_registers [objects pins g_replica*.u_replica.u_dfe.decision\[*/D]
set bin_counters [objects pins g_replica*.u_replica.u_histogram.counts*/D]
set core_clock [objects clocks core_clk]
set estimator [objects pins u_ser.*/D u_search.*/D]
set trial_log [objects cells u_trial_log.g_log*.u_macro]
set capture_inputs [objects ports cap_data* cap_phase* cap_valid]
set settings_outputs [objects ports coef_data* coef_valid]
set settings_ready [objects ports coef_ready]
set ahb_inputs [objects ports hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn]
set ahb_outputs [objects ports hrdata* hreadyout hresp]

set classes [dict create]
dict set classes macro_read [list [list -from $capture_read -to $pair_registers]]
dict set classes broadcast [list [list -from $broadcast -to $broadcast_loads]]
dict set classes ffe [list [list -from $ffe_sources -to $ffe_registers]]
dict set classes dfe_loop [list [list -from $decisions -to $decision_registers]]
dict set classes histogram [list [list -to $bin_counters]]
dict set classes ser_search [list [list -from $core_clock -to $estimator]]
dict set classes trial_log [list [list -to $trial_log]]
dict set classes capture_port [list [list -from $capture_inputs]]
dict set classes settings_port [list [list -to $settings_outputs] [list -from $settings_ready]]
dict set classes ahb_port [list [list -from $ahb_inputs] [list -to $ahb_outputs]]

# crossing bounds, every ordered pair of clocks
# the crossings are false paths for hold, so they take part in setup sessions alone
if {$check eq "max"} {
    set crossings {}
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch ne $capture} {
                lappend crossings [list -from $launch -to $capture]
            }
        }
    }
    dict set classes crossing $crossings
}

proc report_block {report name index command} {
    set failure [with_output_to_variable text $command]
    if {$failure ne ""} {
        error "worst paths: $name $index: $failure"
    }
    puts $report [join [list class $name $index] \t]
    puts $report $text
}

# reports
set report [open $output.partial w]
puts $report [join [list mode $mode] \t]
puts $report [join [list corner $timing_corner] \t]
puts $report [join [list check $check] \t]
puts $report [join [list parasitics $spef_file] \t]
puts $report [join [list layout $def_file] \t]

report_block $report overall 1 [list report_checks -path_delay $check -group_path_count 1 -format full \
                                      -fields {input_pin net} -digits 4]
set blocks 1
dict for {name queries} $classes {
    set index 0
    foreach query $queries {
        incr index
        report_block $report $name $index [list report_checks -path_delay $check -group_path_count 1 -format full \
                                               -fields {input_pin net} -digits 4 {*}$query]
        incr blocks
    }
}
puts $report [join [list end $blocks] \t]
close $report
file rename -force $output.partial $output
puts "worst paths: $blocks reports of $mode $timing_corner in $output"
