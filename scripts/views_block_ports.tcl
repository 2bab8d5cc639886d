set corner_tag $::env(CORNER_TAG)
set mode $::env(MODE)
set out_dir $::env(READBACK_DIR)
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
read_sdc constraints/$mode.sdc

# the budgets' reference registers, as the constraints chose them while they were read
foreach clock {core_clk cap_clk hclk} {
    set mean($clock) [mean_clock_arrival $clock]
    set reference_pin($clock) [lindex [at_mean_arrival $clock] 3]
}

# The replica clock gates' test enable is left free in shift mode. Held at 1, it makes
# the kit's library disable the gates' unconditional clock arc, which leaves the
# registers behind them untimed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
}

# every loaded net must carry parasitics; a driver with no load has no wire to extract
report_parasitic_annotation -report_unannotated > $out_dir/block_annotation_${mode}_$corner_tag.rpt
set report [open $out_dir/block_annotation_${mode}_$corner_tag.rpt]
set annotation [read $report]
close $report
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    error "views block: no annotation count in the report"
}
set loaded {}
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set pins [get_pins -quiet $name]
    if {[llength $pins] > 0} {
        set net [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        error "views block: $name of the annotation report is neither pin nor port"
    }
    if {$net eq ""} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
        lappend loaded $name
    }
}
puts "views block: $unannotated unannotated and $partial partial drivers, [llength $loaded] with loads"
if {[llength $loaded] > 0 || $partial > 0} {
    error "views block: loaded drivers without parasitics: [lrange $loaded 0 9]"
}

# written under a temporary name and renamed at the end, so that a session cut short leaves no table
set ports_file $out_dir/block_ports_${mode}_$corner_tag.tsv
set ports [open $ports_file.part w]

# the budgets' reference registers, with their late and early clock arrival
foreach clock {core_clk cap_clk hclk} {
    puts $ports "arrival\t$clock\t[format %.6f $mean($clock)]"
    set reference $reference_pin($clock)
    # a register captures setup on its early clock and hold on its late one
    set data_pins [get_pins -of_objects [get_cells -of_objects $reference] -filter "direction == input"]
    set times {}
    foreach delay {min max} {
        set path [lindex [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            error "views block: no path into the reference register of $clock"
        }
        lappend times [format %.6f [expr {[$path target_clk_delay] * 1e12}]]
    }
    puts $ports "reference\t$clock\t[get_full_name $reference]\t[join $times \t]"
}

proc report_text {args} {
    sta::redirect_string_begin
    {*}$args
    sta::redirect_string_end
}

# Each clock's slew at its port, and its arrival at the first load of the port net,
# late and early, with the driving cell. The timer puts the driving cell's delay on
# the wire arcs from the port, so the port itself has no arrival.
foreach clock {core_clk cap_clk hclk} {
    set slews [report_text report_slews -digits 6 [get_ports $clock]]
    if {![regexp {\^ (\S+):(\S+)} $slews -> slew_early slew_late] || ![string is double -strict $slew_early]} {
        error "views block: no rising slew of $clock at its port"
    }
    set loads [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
    if {[llength $loads] == 0} {
        error "views block: clock port $clock has no load"
    }
    set nearest {}
    foreach pin $loads {
        set arrival [report_text report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late] || ![string is double -strict $early]} {
            error "views block: no rising arrival of $clock at [get_full_name $pin]"
        }
        if {$nearest eq {} || $early < [lindex $nearest 2]} {
            set nearest [list [get_full_name $pin] $late $early]
        }
    }
    puts $ports "port_clock\t$clock\t[join $nearest \t]\t$slew_late\t$slew_early"
}

# the clock's arrival at the registers that the characterization reads from an ideal edge
set table [open $::env(MODEL_TABLE)]
set ideal_pins {}
foreach line [split [read $table] "\n"] {
    lassign [split $line "\t"] kind clock pin
    if {$kind eq "reference"} {
        dict set ideal_pins $clock $pin
    }
}
close $table
if {[dict size $ideal_pins] != 3} {
    error "views block: no reference register of each clock in $::env(MODEL_TABLE)"
}
dict for {clock pin} $ideal_pins {
    set arrival [report_text report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late] || ![string is double -strict $early]} {
        error "views block: no rising arrival of $clock at $pin"
    }
    puts $ports "ideal_pin\t$clock\t$pin\t$late\t$early"
}

report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# The clock-to-clock exceptions carry -to. A port arc falls under one where a port
# timed against one clock meets a register of the other, so every port's paths are
# sorted by the clock of the register at their far end. Unconstrained paths are
# searched too, because the hold exceptions are false paths.
set register_clock {}
foreach clock {core_clk cap_clk hclk} {
    foreach pin [all_registers -clock $clock -data_pins] {
        dict lappend register_clock [get_full_name $pin] $clock
    }
    foreach pin [concat [all_registers -clock $clock -clock_pins] [all_registers -clock $clock -output_pins]] {
        dict lappend register_clock [get_full_name $pin] $clock
    }
}
proc clock_name {clock} {
    if {$clock in {NULL {}}} {
        return ""
    }
    get_name $clock
}

proc slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    format %.6f $value
}

# worst slack through each port, the clock of its budget and the clocks that it meets
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        lassign {-from endpoint startpoint_clock} side far_end own_end
    } else {
        lassign {-to startpoint endpoint_clock} side far_end own_end
    }
    set own {}
    set far {}
    foreach path [find_timing_paths $side $port -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
        lappend own [clock_name [get_property $path $own_end]]
        set pin [get_full_name [get_property $path $far_end]]
        if {[dict exists $register_clock $pin]} {
            lappend far {*}[dict get $register_clock $pin]
        } else {
            lappend far unclocked
        }
    }
    set own [lsearch -all -inline -not [lsort -unique $own] {}]
    if {[llength $own] > 1} {
        error "views block: $name is timed against [join $own { and }]"
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $ports "port\t$name\t$direction\t[expr {$own eq {} ? {none} : $own}]\t[slack $setup]\t[slack $hold]"
    puts $ports "reach\t$name\t$direction\t[lsort -unique $far]"

    # a port bounded by a max delay alone, such as a reset, with the early clock at the register it reaches
    if {$direction eq "input" && $own eq {} && [slack $setup] ne "none"} {
        set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
        set clock_pins [get_property $path endpoint_clock_pin]
        if {[llength $clock_pins] != 1} {
            error "views block: the register that $name reaches has no clock pin"
        }
        set arrival [report_text report_arrival -digits 6 $clock_pins]
        if {![regexp {\^\) r (\S+):(\S+)} $arrival -> min max] || ![string is double -strict $min]} {
            error "views block: no clock arrival at [get_full_name $clock_pins]"
        }
        puts $ports "bound_end\t$name\t[get_full_name $clock_pins]\t$min"
    }
}

# the search is shown on crossings that the exceptions are known to cover
set crossing [find_timing_paths -from [all_registers -clock cap_clk -clock_pins] \
    -to [all_registers -clock core_clk -data_pins] -path_delay min -unconstrained -group_path_count 1]
puts $ports "control\tcap_clk\tcore_clk\t[llength $crossing]"
close $ports
file rename -force $ports_file.part $ports_file
