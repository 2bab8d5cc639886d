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

# every endpoint's worst path, once for each path group, as rows of class, slack, start, clocks and objects
proc endpoint_rows {check} {
    set path_ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
                       -unique_paths_to_endpoint]
    set rows [dict create]
    foreach path_end $path_ends {
        set end_object [get_property $path_end endpoint]
        set start_object [get_property $path_end startpoint]
        set end [string map {\\ {}} [get_full_name $end_object]]
        set start [string map {\\ {}} [get_full_name $start_object]]
        set slack [get_property $path_end slack]
        if {[dict exists $rows $end] && [lindex [dict get $rows $end] 1] <= $slack} {
            continue
        }
        set launch [clock_name [get_property $path_end startpoint_clock]]
        set capture [clock_name [get_property $path_end endpoint_clock]]
        set name [endpoint_class $start $end $launch $capture]
        dict set rows $end [list $name $slack $start $launch $capture $start_object $end_object]
    }
    return $rows
}
