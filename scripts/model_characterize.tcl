set corner_tag $::env(CORNER_TAG)
set mode $::env(MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries of one corner, as the flow reads them
foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $::env(NETLIST)
link_design asv_top
read_spef $::env(SPEF)
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1

# The mode's constraints are read with the boundary commands caught, so that each
# port's budget clock is known while its drive, load and delay come from the grid.
# Clock uncertainty is the integrator's own and stays out of the arcs.
set clocks {core_clk cap_clk hclk}
set budget [dict create]
set reference [dict create]
set bounded {}
proc catch_budget {args} {
    global budget reference
    set index [lsearch -exact $args -clock]
    if {$index < 0} {
        error "model: a boundary delay without -clock: $args"
    }
    set clock [lindex $args [expr {$index + 1}]]
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
        set pin [lindex $args [expr {$index + 1}]]
        if {[catch {get_full_name $pin} name]} {
            set name $pin
        }
        dict set reference $clock $name
    }
    foreach port [lindex $args end] {
        dict set budget [get_full_name $port] $clock
    }
}
proc catch_port_exception {command args} {
    global bounded
    set index [lsearch -exact $args -from]
    if {$index >= 0} {
        set from [lindex $args [expr {$index + 1}]]
        set ports [get_ports -quiet [get_full_name $from]]
        if {[llength $ports] > 0 && [llength $ports] == [llength $from]} {
            foreach port $ports {
                lappend bounded [get_full_name $port]
            }
            return
        }
    }
    model_$command {*}$args
}
foreach command {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty
                 set_max_delay set_false_path} {
    rename $command model_$command
}
proc set_input_delay {args} { catch_budget {*}$args }
proc set_output_delay {args} { catch_budget {*}$args }
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_clock_uncertainty {args} {}
proc set_max_delay {args} { catch_port_exception set_max_delay {*}$args }
proc set_false_path {args} { catch_port_exception set_false_path {*}$args }

source constraints/$mode.sdc
foreach command {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty
                 set_max_delay set_false_path} {
    rename $command {}
    rename model_$command $command
}

# The replica clock gates' test enable is left free in shift mode. Held at 1, it makes
# the kit's library disable the gates' unconditional clock arc, which leaves the
# registers behind them untimed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
}
set bounded [lsort -unique $bounded]
if {[dict size $reference] != [llength $clocks]} {
    error "model: the budgets of constraints/$mode.sdc name no reference register of every clock"
}
if {[dict size $budget] == 0 || [llength $bounded] == 0} {
    error "model: no port budget or no bounded port in constraints/$mode.sdc"
}

set clock_ports [get_ports $clocks]
set out [open $::env(MODEL_TABLE) w]
foreach clock $clocks {
    puts $out "clock\t$clock\t[get_property [get_clocks $clock] period]"
}

# every port starts its paths at the clock's ideal edge, with no latency and no driver
set data_inputs {}
set data_outputs {}
set periods [dict create]
set port_clock [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    # a port that reaches no cell has no path, and reads a slack of zero at the first update
    set net [get_nets -quiet $name]
    set connected [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
    if {$connected && [dict exists $budget $name]} {
        set clock [dict get $budget $name]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
            lappend data_inputs $port
        } else {
            set_output_delay 0 -clock $clock $port
            lappend data_outputs $port
        }
        dict set periods $name [get_property [get_clocks $clock] period]
        dict set port_clock $name $clock
        puts $out "pin\t$name\t$direction\tbudget\t$clock"
    } elseif {$connected && $name in $bounded} {
        # a port under a latency-free bound is timed against the register that it reaches
        set path [lindex [find_timing_paths -from $port -unconstrained -path_delay max -group_path_count 1] 0]
        if {$path eq ""} {
            error "model: the bounded port $name reaches no register"
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        set clock {}
        foreach candidate $clocks {
            if {$endpoint in [lmap pin [all_registers -clock $candidate -data_pins] {get_full_name $pin}]} {
                lappend clock $candidate
            }
        }
        if {[llength $clock] != 1} {
            error "model: the bounded port $name reaches $endpoint, which is clocked by '$clock'"
        }
        set_input_delay 0 -clock $clock $port
        lappend data_inputs $port
        dict set periods $name [get_property [get_clocks $clock] period]
        dict set port_clock $name $clock
        puts $out "pin\t$name\t$direction\tbounded\t$clock"
    } else {
        puts $out "pin\t$name\t$direction\tfree\tnone"
    }
}
foreach port $clock_ports {
    puts $out "pin\t[get_full_name $port]\tinput\tclock\t[get_full_name $port]"
}

# pin loads, the port net's pins and wire for an input
proc total_capacitance {port} {
    sta::redirect_string_begin
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        error "model: no net named as the port [get_full_name $port]"
    }
    report_net -digits 6 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+(\S+)-(\S+)} $text -> low high]} {
        # a port that reaches no cell has no wire either
        if {[llength [get_pins -quiet -of_objects $net]] == 0} {
            return 0
        }
        error "model: no capacitance of [get_full_name $port]"
    }
    return $high
}
foreach port [concat $clock_ports [all_inputs -no_clocks]] {
    puts $out "capacitance\t[get_full_name $port]\t[total_capacitance $port]"
}

# characterization grid around the constraints' driver and load
set clock_slews {10 25 40 60 90 130 190 260}
set data_slews {4 8 15 30 60}
set loads {1 2 4 10 25}
puts $out "grid\tclock_slew\t$clock_slews"
puts $out "grid\tdata_slew\t$data_slews"
puts $out "grid\tload\t$loads"

proc value {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return $value
}
proc minus {first second} {
    if {$second eq "none"} {
        return none
    }
    format %.4f [expr {$first - $second}]
}

# The read-back needs each clock's arrival at its budgets' reference register, because
# the block's driving cell puts its own delay on the wire arcs from the port.
proc report_text {args} {
    sta::redirect_string_begin
    {*}$args
    sta::redirect_string_end
}
# A port load set after the first timing update drops the port net's parasitics, so
# they are read again after each load, and the clock slew changes innermost.
set data_index 0
foreach data_slew $data_slews load $loads {
    set_input_transition $data_slew $data_inputs
    set_load $load $data_outputs
    read_spef $::env(SPEF)
    set clock_index 0
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_ports
        if {$data_index == 0} {
            foreach clock $clocks {
                set pin [dict get $reference $clock]
                set arrival [report_text report_arrival -digits 6 [get_pins $pin]]
                if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late] || ![string is double -strict $early]} {
                    error "model: no rising arrival of $clock at $pin"
                }
                puts $out "reference\t$clock\t$pin\t$clock_index\t$late\t$early"
            }
        }
        foreach port $data_inputs {
            set name [get_full_name $port]
            set period [dict get $periods $name]
            set setup [lmap edge {rise fall} {minus $period [value $port slack_max_$edge]}]
            set hold [lmap edge {rise fall} {minus 0 [value $port slack_min_$edge]}]
            puts $out "value\t$name\tsetup\t$clock_index\t$data_index\t[join $setup \t]"
            puts $out "value\t$name\thold\t$clock_index\t$data_index\t[join $hold \t]"
        }
        foreach port $data_outputs {
            set name [get_full_name $port]
            set period [dict get $periods $name]
            set late [lmap edge {rise fall} {minus $period [value $port slack_max_$edge]}]
            set early [lmap edge {rise fall} {value $port slack_min_$edge}]
            set late_slew [lmap edge {rise fall} {value $port slew_max_$edge}]
            set early_slew [lmap edge {rise fall} {value $port slew_min_$edge}]
            foreach quantity {late early late_slew early_slew} {
                puts $out "value\t$name\t$quantity\t$clock_index\t$data_index\t[join [set $quantity] \t]"
            }
        }
        incr clock_index
    }
    incr data_index
}

# The output figures assume that an output delay counts from its clock's ideal edge,
# so one output path of each clock is traced to show it.
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set traced 0
    foreach port $data_outputs {
        if {[dict get $port_clock [get_full_name $port]] ne $clock} {
            continue
        }
        set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set required [expr {[$path data_required_time] * 1e12}]
        if {abs($required - $period) > 0.001} {
            error "model: [get_full_name $port] is required at $required ps, not at the $clock period"
        }
        puts $out "traced\t$clock\t[get_full_name [get_property $path startpoint]]\t[get_full_name $port]"
        incr traced
        break
    }
    if {$traced == 0} {
        puts "model: no output of $clock to trace"
    }
}
close $out
