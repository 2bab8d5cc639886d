# session settings
foreach name {LAYOUT_DIR STAGE MODE CORNER} {
    if {![info exists ::env($name)]} {
        error "clock report: $name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set timing_corner $::env(CORNER)
if {$stage ni {3_cts 4_route 5_final}} {
    error "clock report: stage $stage has no clock tree to report"
}
if {$timing_corner ni {slow fast}} {
    error "clock report: unknown corner $timing_corner"
}

# inputs
set stage_input $layout_dir/$stage.odb
set sdc_file constraints/$mode.sdc
set schedule_file flow/skew_schedule.tcl
if {[info exists ::env(SKEW_SCHEDULE)]} {
    set schedule_file $::env(SKEW_SCHEDULE)
}
set spef_file ""
if {$stage ne "3_cts"} {
    set spef_file $layout_dir/5_final.spef
}
foreach file [list $stage_input $sdc_file $schedule_file $spef_file] {
    if {$file ne "" && ![file isfile $file]} {
        error "clock report: missing file $file"
    }
}

# planned groups
# the schedule is read in a separate interpreter, which takes its group list and never calls its procs
set reader [interp create]
$reader eval [list source $schedule_file]
if {![$reader eval {info exists scheduled_groups}]} {
    error "clock report: $schedule_file sets no scheduled_groups"
}
set scheduled_groups [$reader eval {set scheduled_groups}]
interp delete $reader
if {[llength $scheduled_groups] == 0 || [llength $scheduled_groups] % 5 != 0} {
    error "clock report: scheduled_groups in $schedule_file is not a list of group, clock, master, pin, offset"
}

# design and constraints
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# scheduled pins by master and pin name
set group_of_pin {}
set group_clock {}
foreach {group clock master pin offset} $scheduled_groups {
    if {![string is double -strict $offset]} {
        error "clock report: offset $offset of $group is not a number"
    }
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "clock report: $group names clock $clock, which $sdc_file does not define"
    }
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL" || $library_master eq "" || [$library_master findMTerm $pin] eq "NULL"} {
        error "clock report: $group names $master/$pin, which the library does not have"
    }
    if {[dict exists $group_of_pin $master/$pin]} {
        error "clock report: $master/$pin is in two groups"
    }
    dict set group_of_pin $master/$pin $group
    dict set group_clock $group $clock
}

# parasitics
if {$spef_file eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    read_spef -corner $timing_corner $spef_file
    set parasitics "extracted ([file tail $spef_file])"
}

# every net of the clock network must carry wire parasitics at this corner
# a net left out of the SPEF keeps none, and its sinks would be timed on pin loads alone
set clock_nets {}
foreach driver [concat [all_inputs] [get_pins -hierarchical -filter "direction == output" *]] {
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 1 && [llength [get_property $driver clocks]] > 0} {
        dict set clock_nets [get_full_name $net] $net
    }
}
set bare_nets {}
dict for {name net} $clock_nets {
    with_output_to_variable text [list report_net -scene $timing_corner -digits 4 $net]
    if {![regexp -line {^ *Wire capacitance: ([0-9.]+)(-([0-9.]+))?$} $text -> wire - high_wire]} {
        error "clock report: unparsed net report of $name"
    }
    if {$high_wire ne ""} {
        set wire $high_wire
    }
    if {$wire <= 0.0} {
        lappend bare_nets $name
    }
}
if {[dict size $clock_nets] == 0 || [llength $bare_nets] > 0} {
    error "clock report: [llength $bare_nets] of [dict size $clock_nets] clock nets have no wire parasitics,\
           first [lindex $bare_nets 0]"
}

# register, gate and macro clock pins
# a macro's write clock is only a timing-check reference in its view, so all_registers leaves it out
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] [list $pin register]
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate] -filter is_clock] {
    dict set sink_pins [get_full_name $pin] [list $pin gate]
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock] {
    dict set sink_pins [get_full_name $pin] [list $pin macro]
}
if {[dict size $sink_pins] == 0} {
    error "clock report: no clock sinks in $stage_input"
}

# rising arrival at every sink
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set arrival_line {^\((\S+) ([\^v])\) r (---|-?[0-9]+\.[0-9]+):(---|-?[0-9]+\.[0-9]+) f (---|-?[0-9]+\.[0-9]+):(---|-?[0-9]+\.[0-9]+)$}
set rows {}
set group_counts {}
dict for {name entry} $sink_pins {
    lassign $entry pin kind
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    set port [get_property $pin lib_pin_name]
    set group "-"
    if {[dict exists $group_of_pin $master/$port]} {
        set group [dict get $group_of_pin $master/$port]
    }
    set driver "-"
    foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set driver [get_full_name [get_cells -of_objects $net_pin]]
    }
    lassign [[sta::sta_to_db_inst $instance] getLocation] x y

    with_output_to_variable text [list report_arrival -scene $timing_corner -digits 3 $pin]
    set clocks {}
    foreach line [split [string trim $text] \n] {
        if {![regexp $arrival_line $line -> clock edge rise_early rise_late fall_early fall_late]} {
            error "clock report: unparsed arrival at $name: $line"
        }
        if {$edge ne "^" || $rise_early eq "---"} {
            continue
        }
        if {$rise_late eq "---" || $clock in $clocks} {
            error "clock report: arrival of $clock at $name can't be read: $line"
        }
        lappend clocks $clock
        lappend rows [join [list sink $clock $group $kind $rise_early $rise_late \
                               [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] $driver $name] \t]
    }
    if {[llength $clocks] == 0} {
        error "clock report: no rising clock arrival at $name"
    }
    if {$group ne "-"} {
        set planned_clock [dict get $group_clock $group]
        if {$clocks ne [list $planned_clock]} {
            error "clock report: $name of $group is clocked by $clocks, not $planned_clock"
        }
        dict incr group_counts $group
    }
}

# every instance of a scheduled master must show up in its group
foreach {group clock master pin offset} $scheduled_groups {
    set placed 0
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master} {
            incr placed
        }
    }
    set found [expr {[dict exists $group_counts $group] ? [dict get $group_counts $group] : 0}]
    if {$placed == 0 || $found != $placed} {
        error "clock report: $group has $found sinks, but $placed $master are placed"
    }
}

# sink file for the report
set report_file $layout_dir/clock_report_${stage}_${mode}_$timing_corner.txt
set report [open $report_file.partial w]
puts $report [join [list stage $stage] \t]
puts $report [join [list mode $mode] \t]
puts $report [join [list corner $timing_corner] \t]
puts $report [join [list parasitics $parasitics] \t]
foreach {group clock master pin offset} $scheduled_groups {
    puts $report [join [list plan $group $clock $master $pin $offset] \t]
}
foreach row $rows {
    puts $report $row
}
puts $report [join [list end [llength $rows]] \t]
close $report
file rename -force $report_file.partial $report_file
puts "clock report: [dict size $clock_nets] clock nets with parasitics, [llength $rows] sink arrivals of $stage, $mode, $timing_corner in $report_file"
