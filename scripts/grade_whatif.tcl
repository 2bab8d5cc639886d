source scripts/timing_session.tcl
source scripts/path_classes.tcl

if {$check ne "max"} {
    error "grade what-if: setup only, at SS"
}
set rounds 4
if {[info exists ::env(SLVT_ROUNDS)]} {
    set rounds $::env(SLVT_ROUNDS)
}
set candidate_two_cycle [expr {[info exists ::env(CANDIDATE_TWO_CYCLE)] && $::env(CANDIDATE_TWO_CYCLE)}]
set report_leakage [expr {[info exists ::env(REPORT_LEAKAGE)] && $::env(REPORT_LEAKAGE)}]

# class figures of the session as it stands: worst slack, failing endpoints, total negative slack
proc write_step {report step} {
    set figures [dict create]
    set rows [endpoint_rows max]
    dict for {end row} $rows {
        lassign $row name slack
        if {![dict exists $figures $name]} {
            dict set figures $name [list $slack 0 0.0]
        }
        lassign [dict get $figures $name] worst failing total
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0.0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        dict set figures $name [list $worst $failing $total]
    }
    foreach name $::class_names {
        if {[dict exists $figures $name]} {
            lassign [dict get $figures $name] worst failing total
            puts $report [join [list step $step $name [format %.2f $worst] $failing [format %.1f $total]] \t]
        }
    }
    puts $report [join [list count $step [sta::endpoint_violation_count max] \
                            [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]] \t]

    # leakage at the session's corner in microwatts, of all cells and of the standard cells alone
    if {$::report_leakage} {
        set power [sta::design_power [sta::cmd_scene]]
        set total [lindex $power 2]
        set macros [lindex $power 18]
        puts $report [join [list leakage $step [format %.1f [expr {$total * 1e6}]] \
                                [format %.1f [expr {($total - $macros) * 1e6}]]] \t]
    }
    flush $report
    return $rows
}

set report [open $output.partial w]
puts $report [join [list mode $mode] \t]
puts $report [join [list corner $timing_corner] \t]
write_step $report released

# the occupancy limit's operands hold from two cycles after the configuration copy until the next
# copy, which the plan's proof must show; here it is only assumed, to see what remains
set operands [get_cells {u_search.ser_occupancy* u_ser.symbol_count*}]
set product [get_cells u_ser.occupancy_limit*]
set_multicycle_path 2 -setup -from $operands -to $product
set_multicycle_path 1 -hold -from $operands -to $product
set rows [write_step $report two_cycle]

# The candidate registers load several cycles before a pass's first beat reaches the FFE products
# and the DFE, so their paths are given two cycles too. This is also only assumed, not proved.
if {$candidate_two_cycle} {
    set candidates [get_cells -quiet {g_replica*.u_replica.candidate_taps* g_replica*.u_replica.candidate_level*}]
    if {[llength $candidates] == 0} {
        error "grade what-if: no candidate registers"
    }
    puts "grade what-if: [llength $candidates] candidate registers"

    # endpoints reached, those whose worst path starts at a candidate, and those failing among them
    set reach [dict create]
    foreach name $class_names {
        dict set reach $name {0 0 0}
    }
    set seen [dict create]
    foreach path_end [find_timing_paths -from $candidates -path_delay max -group_path_count 10000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
        if {[dict exists $seen $end] || ![dict exists $rows $end]} {
            continue
        }
        dict set seen $end 1
        lassign [dict get $rows $end] name slack start
        set from_candidate [regexp {\.u_replica\.candidate_(taps|level)} $start]
        lassign [dict get $reach $name] reached worst failing
        dict set reach $name [list [incr reached] [incr worst $from_candidate] \
                                  [incr failing [expr {$from_candidate && $slack < 0.0}]]]
    }
    dict for {name counts} $reach {
        if {[lindex $counts 0] > 0} {
            puts $report [join [concat reach $name $counts] \t]
        }
    }

    set_multicycle_path 2 -setup -from $candidates
    set_multicycle_path 1 -hold -from $candidates
    write_step $report candidate_two_cycle
}

# SLVT on every cell of the failing paths, a round at a time, since new paths fail behind the old
set cell_count 0
foreach cell [get_cells *] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        incr cell_count
    }
}
set swapped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                       -unique_paths_to_endpoint -slack_max 0.0]
    if {[llength $path_ends] == 0} {
        break
    }
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set cells [get_cells -quiet -of_objects $pin]
            if {[llength $cells] != 1} {
                continue
            }
            set cell [lindex $cells 0]
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
                continue
            }
            set library_cells [get_lib_cells -quiet */$faster]
            if {[llength $library_cells] == 0} {
                continue
            }
            replace_cell $cell [lindex $library_cells 0]
            dict set swapped [get_full_name $cell] $master
        }
    }
    puts $report [join [list swapped slvt_$round [dict size $swapped] $cell_count] \t]
    write_step $report slvt_$round
}
puts $report [join [list end] \t]
close $report
file rename -force $output.partial $output
puts "grade what-if: written to $output"
