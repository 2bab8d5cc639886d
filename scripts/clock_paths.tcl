source scripts/timing_session.tcl
source scripts/path_classes.tcl

if {$check ne "max"} {
    error "clock paths: setup only, at SS"
}

# clock network pins of a path from the root, each as name, master and object
proc clock_pins {path} {
    set pins {}
    if {$path eq "NULL"} {
        return $pins
    }
    foreach pin [lreverse [$path pins]] {
        if {![sta::is_clock $pin]} {
            break
        }
        set master in
        if {[get_full_name [$pin instance]] ne ""} {
            set master [get_property [$pin instance] ref_name]
        }
        lappend pins [list [string map {\\ {}} [get_full_name $pin]] $master $pin]
    }
    return $pins
}

proc common_count {launch capture} {
    set count 0
    while {$count < [llength $launch] && $count < [llength $capture]
           && [lindex $launch $count 0] eq [lindex $capture $count 0]} {
        incr count
    }
    return $count
}

# the cells that a run of clock pins passes through, in and out, each as instance and master
proc cells {pins} {
    set seen [dict create]
    set cells {}
    foreach pin $pins {
        lassign $pin name master
        regsub {/[^/]*$} $name {} instance
        if {[dict exists $seen $instance]} {
            lappend cells [list $instance $master]
        }
        dict set seen $instance 1
    }
    return $cells
}

# every failing endpoint's worst path, as endpoint_rows takes it
# The path ends die with the next path search, so all that is needed of them is taken here.
set path_ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -slack_max 0.0]
set failing [dict create]
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack >= 0.0} {
        continue
    }
    set end_object [get_property $path_end endpoint]
    set end [string map {\\ {}} [get_full_name $end_object]]
    if {[dict exists $failing $end] && [dict get $failing $end slack] <= $slack} {
        continue
    }
    set start_object [get_property $path_end startpoint]
    set start [string map {\\ {}} [get_full_name $start_object]]
    set name [endpoint_class $start $end [clock_name [get_property $path_end startpoint_clock]] \
                  [clock_name [get_property $path_end endpoint_clock]]]
    set target [$path_end target_clk_path]
    set target_delay ""
    if {$target ne "NULL"} {
        set target_delay [expr {[$path_end target_clk_delay] * 1e12}]
    }
    dict set failing $end [dict create class $name slack $slack start $start start_object $start_object \
                               end_object $end_object launch [clock_pins [$path_end path]] \
                               capture [clock_pins $target] target_delay $target_delay]
}
set violations [sta::endpoint_violation_count max]
if {[dict size $failing] != $violations} {
    error "clock paths: [dict size $failing] failing endpoints found, the timer counts $violations"
}

# parting pin and clock arrivals of every failing endpoint
# A pin's arrival is the worst over the clock's tags, which on a tree of buffers and clock gates
# is the rising edge's. Each capture arrival is held to its path's own, and the worst paths
# below to their reports.
set endpoint_file [file rootname $output]_endpoints.tsv
set channel [open $endpoint_file.partial w]
puts $channel [join {class endpoint startpoint slack launch parting_pin parting_depth launch_levels capture_levels
                     common_late common_early launch_insertion capture_insertion} \t]
dict for {end row} $failing {
    set launch [dict get $row launch]
    set capture [dict get $row capture]
    set fields [list [dict get $row class] $end [dict get $row start] [format %.4f [dict get $row slack]]]

    # a port at either end has no clock path of the block on its side, so nothing is common
    if {[llength $launch] == 0 || [llength $capture] == 0} {
        puts $channel [join [concat $fields {port none none none none none none none none}] \t]
        continue
    }
    set count [common_count $launch $capture]
    if {$count == 0} {
        error "clock paths: the clock paths of $end share no pin"
    }
    set parting [lindex $launch $count-1]
    set capture_insertion [get_property [lindex $capture end 2] arrival_min_rise]
    if {abs($capture_insertion - [dict get $row target_delay]) > 0.01} {
        error "clock paths: $end has its capture clock at [dict get $row target_delay] ps, its pin at\
               $capture_insertion ps"
    }
    lappend fields register [lindex $parting 0] [llength [cells [lrange $launch 0 $count-1]]] \
        [llength [cells [lrange $launch $count-1 end]]] [llength [cells [lrange $capture $count-1 end]]] \
        [format %.4f [get_property [lindex $parting 2] arrival_max_rise]] \
        [format %.4f [get_property [lindex $parting 2] arrival_min_rise]] \
        [format %.4f [get_property [lindex $launch end 2] arrival_max_rise]] [format %.4f $capture_insertion]
    puts $channel [join $fields \t]
}
close $channel

# launch and capture clock paths as the timer reports them, each pin as name, master, delay and time
proc expanded_clock_paths {start_object end_object start} {
    set failure [with_output_to_variable text [list report_checks -path_delay max -group_path_count 1 \
                                                   -format full_clock_expanded -fields input_pin -digits 4 \
                                                   -from $start_object -to $end_object]]
    if {$failure ne ""} {
        error "clock paths: report from $start: $failure"
    }
    set number {(-?\d+\.\d+)}
    set section ""
    set edges {}
    set paths [dict create launch {} capture {}]
    set credit ""
    set slack ""
    foreach line [split $text \n] {
        if {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)\$" $line -> delay time]} {
            lappend edges $time
            set section [lindex {launch capture} [llength $edges]-1]
        } elseif {[regexp "^\\s*$number\\s+$number \[\\^v\] (\\S+) \\((\\S+)\\)\$" $line -> delay time pin master]} {
            # a register's clock path ends at its clock pin, just ahead of its output
            if {$section eq "launch" && $pin eq $start} {
                set section data
            }
            if {$section in {launch capture}} {
                dict lappend paths $section [list $pin $master $delay $time]
            }
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism\$" $line -> credit]} {
            set section data
        } elseif {[regexp {input external delay$|clock uncertainty$|library setup time$} $line]} {
            set section data
        } elseif {[regexp "^\\s*$number\\s+slack \\(" $line -> slack]} {
            break
        }
    }
    if {[llength $edges] != 2 || $credit eq "" || $slack eq ""
            || [llength [dict get $paths launch]] == 0 || [llength [dict get $paths capture]] == 0} {
        error "clock paths: the report from $start does not expand both clock paths"
    }
    dict set paths edges $edges
    dict set paths credit $credit
    dict set paths slack $slack
    return $paths
}

proc delay_sum {pins} {
    set delay 0.0
    foreach pin $pins {
        set delay [expr {$delay + [lindex $pin 2]}]
    }
    return [format %.4f $delay]
}

# instances or masters of the cells on a run of clock pins
proc cell_list {pins index} {
    set cells [cells $pins]
    if {[llength $cells] == 0} {
        return none
    }
    return [join [lmap cell $cells {lindex $cell $index}] " "]
}

# the worst endpoint of each failing class
set class_worst [dict create]
dict for {end row} $failing {
    set name [dict get $row class]
    if {![dict exists $class_worst $name]
            || [dict get $row slack] < [dict get $failing [dict get $class_worst $name] slack]} {
        dict set class_worst $name $end
    }
}

set channel [open $output.partial w]
puts $channel [join {class endpoint startpoint slack launch launch_clock_pin launch_insertion capture_insertion
                     parting_pin parting_depth common_late common_early crpr_credit launch_divergent launch_levels
                     launch_masters capture_divergent capture_levels capture_masters launch_cells capture_cells} \t]
foreach name $class_names {
    if {![dict exists $class_worst $name]} {
        continue
    }
    set end [dict get $class_worst $name]
    set row [dict get $failing $end]
    set start [dict get $row start]
    set paths [expanded_clock_paths [dict get $row start_object] [dict get $row end_object] $start]
    set launch [dict get $paths launch]
    set capture [dict get $paths capture]
    lassign [dict get $paths edges] launch_edge capture_edge
    if {abs([dict get $paths slack] - [dict get $row slack]) > 0.01} {
        error "clock paths: $end reports slack [dict get $paths slack], its path end [dict get $row slack]"
    }

    # the reported clock pins must be the path end's own
    set kind port
    if {[llength [dict get $row launch]] > 0} {
        set kind register
        if {[lmap pin $launch {lindex $pin 0}] ne [lmap pin [dict get $row launch] {lindex $pin 0}]} {
            error "clock paths: the reported launch clock path of $end is not its path end's"
        }
    }
    if {[lmap pin $capture {lindex $pin 0}] ne [lmap pin [dict get $row capture] {lindex $pin 0}]} {
        error "clock paths: the reported capture clock path of $end is not its path end's"
    }

    # An input port is launched at a reference pin's clock arrival. The timer gives it no credit,
    # but its parting from the capture clock is shown all the same.
    set count [common_count $launch $capture]
    if {$count == 0} {
        error "clock paths: the reported clock paths of $end share no pin"
    }
    set parting [lindex $launch $count-1]
    set launch_insertion [expr {[lindex $launch end 3] - $launch_edge}]
    set capture_insertion [expr {[lindex $capture end 3] - $capture_edge}]
    set common_late [expr {[lindex $parting 3] - $launch_edge}]
    set common_early [expr {[lindex $capture $count-1 3] - $capture_edge}]

    # the pin arrivals of the endpoint table, held to the report
    if {$kind eq "register"} {
        set launch_pin [lindex [dict get $row launch] end 2]
        set parting_pin [lindex [dict get $row launch] $count-1 2]
        foreach {object property value} [list $launch_pin arrival_max_rise $launch_insertion \
                                             $parting_pin arrival_max_rise $common_late \
                                             $parting_pin arrival_min_rise $common_early] {
            if {abs([get_property $object $property] - $value) > 0.01} {
                error "clock paths: [get_full_name $object] $property [get_property $object $property],\
                       reported $value"
            }
        }
    }

    set launch_divergent [lrange $launch $count end]
    set capture_divergent [lrange $capture $count end]
    puts $channel [join [list $name $end $start [format %.4f [dict get $row slack]] $kind [lindex $launch end 0] \
                             [format %.4f $launch_insertion] [format %.4f $capture_insertion] [lindex $parting 0] \
                             [llength [cells [lrange $launch 0 $count-1]]] [format %.4f $common_late] \
                             [format %.4f $common_early] [format %.4f [dict get $paths credit]] \
                             [delay_sum $launch_divergent] [llength [cells [lrange $launch $count-1 end]]] \
                             [cell_list [lrange $launch $count-1 end] 1] [delay_sum $capture_divergent] \
                             [llength [cells [lrange $capture $count-1 end]]] \
                             [cell_list [lrange $capture $count-1 end] 1] \
                             [cell_list [lrange $launch $count-1 end] 0] \
                             [cell_list [lrange $capture $count-1 end] 0]] \t]
}
close $channel
file rename -force $endpoint_file.partial $endpoint_file
file rename -force $output.partial $output
puts "clock paths: [dict size $class_worst] failing classes and [dict size $failing] failing endpoints in $output"
