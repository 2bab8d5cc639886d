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

# endpoint classes
# Each endpoint falls in the first class whose rule its worst path meets, so no endpoint is
# counted twice and the classes together hold every endpoint that the session times.
set class_names {crossing capture_port settings_port ahb_port macro_read broadcast ffe dfe_loop histogram
                 ser_search trial_log other}
set ahb_inputs {hsel haddr htrans hwrite hsize hwdata hready hresetn}
set ahb_outputs {hrdata hreadyout hresp}

proc port_base {name} {
    regsub {\[\d+\]$} $name {} base
    return $base
}

proc endpoint_class {start end launch capture} {
    set start_port [port_base $start]
    set end_port [port_base $end]
    if {$launch ne "" && $capture ne "" && $launch ne $capture} {
        return crossing
    }
    if {$start in {core_rst_n cap_rst_n}} {
        return crossing
    }
    if {$start_port in {cap_data cap_phase cap_valid}} {
        return capture_port
    }
    if {$end_port in {coef_data coef_valid} || $start eq "coef_ready"} {
        return settings_port
    }
    if {$start_port in $::ahb_inputs || $end_port in $::ahb_outputs} {
        return ahb_port
    }
    # register start points are the launching flop's output pin, so the start is matched by its instance
    regsub {/[^/]*$} $start {} source
    set replica {^g_replica\[\d+\]\.u_replica\.}
    if {[regexp {^u_replay\.(corner|beat)_} $source]
            && ([regexp {^u_replay\.beat_.*/D$} $end] || [regexp "${replica}.*/D\$" $end])} {
        return broadcast
    }

    # the other classes are sets of endpoints, whatever their worst path starts from
    if {[regexp {^u_replay\.pair_data.*/D$} $end]} {
        return macro_read
    }
    if {[regexp "${replica}u_ffe\\..*/D\$" $end]} {
        return ffe
    }
    if {[regexp "${replica}u_dfe\\.decision\\\[.*/D\$" $end]} {
        return dfe_loop
    }
    if {[regexp "${replica}u_histogram\\.counts.*/D\$" $end]} {
        return histogram
    }
    if {$launch eq "core_clk" && [regexp {^(u_ser|u_search)\..*/D$} $end]} {
        return ser_search
    }
    if {[regexp {^u_trial_log\.g_log\[\d+\]\..*u_macro/} $end]} {
        return trial_log
    }
    return other
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

# every endpoint's worst path, once for each path group
set path_ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
set endpoint_rows [dict create]
foreach path_end $path_ends {
    set end_object [get_property $path_end endpoint]
    set start_object [get_property $path_end startpoint]
    set end [string map {\\ {}} [get_full_name $end_object]]
    set start [string map {\\ {}} [get_full_name $start_object]]
    set slack [get_property $path_end slack]
    if {[dict exists $endpoint_rows $end] && [lindex [dict get $endpoint_rows $end] 1] <= $slack} {
        continue
    }
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    set name [endpoint_class $start $end $launch $capture]
    dict set endpoint_rows $end [list $name $slack $start $launch $capture $start_object $end_object]
}

# the worst endpoint of each class
set class_worst [dict create]
dict for {end row} $endpoint_rows {
    set name [lindex $row 0]
    if {![dict exists $class_worst $name] || [lindex $row 1] < [lindex [dict get $class_worst $name] 1]} {
        dict set class_worst $name $row
    }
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
if {[info exists ::env(ASV_GRADE)]} {
    puts $report [join [list grade $::env(ASV_GRADE)] \t]
}
# the timer's own count and total, the total in seconds
puts $report [join [list violations [sta::endpoint_violation_count $check] \
                         [format %.6e [sta::total_negative_slack_cmd $check]]] \t]

report_block $report overall 1 [list report_checks -path_delay $check -group_path_count 1 -format full \
                                      -fields {input_pin net} -digits 4]
set blocks 1
foreach name $class_names {
    if {![dict exists $class_worst $name]} {
        continue
    }
    set row [dict get $class_worst $name]
    report_block $report $name 1 [list report_checks -path_delay $check -group_path_count 1 -format full \
                                       -fields {input_pin net} -digits 4 \
                                       -from [lindex $row 5] -to [lindex $row 6]]
    incr blocks
}

# one row for each endpoint
dict for {end row} $endpoint_rows {
    lassign $row name slack start launch capture
    puts $report [join [list endpoint $name [format %.4f $slack] $end $start $launch $capture] \t]
}
puts $report [join [list end $blocks [dict size $endpoint_rows]] \t]
close $report
file rename -force $output.partial $output
puts "worst paths: $blocks reports and [dict size $endpoint_rows] endpoints of $mode $timing_corner in $output"
