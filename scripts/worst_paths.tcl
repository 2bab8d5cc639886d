source scripts/timing_session.tcl
source scripts/path_classes.tcl

set endpoint_rows [endpoint_rows $check]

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
