set corner_tag $::env(CORNER_TAG)
set mode $::env(MODE)
set out_dir $::env(READBACK_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the block's timing model in the wrapper
read_liberty $::env(MODEL_LIB)
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz
read_verilog tests/cases/readback/asv_top_wrapper.v
link_design asv_top_wrapper
set model [get_cells u_block]
if {[get_property [get_lib_cells -of_objects $model] name] ne "asv_top"} {
    error "views model: u_block is not bound to the model"
}

set_cmd_units -time ps -capacitance fF

# clock arrival at the block's clock ports and reference registers at this corner, late and early
set arrivals [open $::env(BLOCK_PORTS)]
foreach line [split [read $arrivals] "\n"] {
    lassign [split $line "\t"] kind clock pin late early slew_late slew_early
    if {$kind eq "reference"} {
        set reference_late($clock) $late
        set reference_early($clock) $early
    } elseif {$kind eq "ideal_pin"} {
        set ideal_pin($clock) $pin
        set ideal_late($clock) $late
        set ideal_early($clock) $early
    } elseif {$kind eq "port_clock"} {
        set port_pin($clock) $pin
        set port_late($clock) $late
        set port_early($clock) $early
        set port_slew_late($clock) $slew_late
        set port_slew_early($clock) $slew_early
    }
}
close $arrivals
foreach clock {core_clk cap_clk hclk} {
    if {![info exists reference_late($clock)] || ![info exists port_slew_early($clock)] || ![info exists ideal_pin($clock)]} {
        error "views model: no reference or port arrival of $clock in $::env(BLOCK_PORTS)"
    }
}

# The timer puts the block's driving cell on the wire arcs from each clock port, so the
# port itself has no arrival. The model's pin gets the arrival that puts one register
# near the clock's mean arrival where the block has it, from that register's arrival
# in the characterization, which counts from an ideal edge at the port's slew.
set table [open $::env(MODEL_TABLE)]
set ideal [dict create]
foreach line [split [read $table] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "grid" && [lindex $fields 1] eq "clock_slew"} {
        set grid_slews [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "reference"} {
        lassign $fields - clock pin index late early
        dict set ideal $clock $pin $index [list $late $early]
    }
}
close $table
proc interpolate {slews values slew} {
    set last [expr {[llength $slews] - 2}]
    for {set index 0} {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
    set x0 [lindex $slews $index]
    set x1 [lindex $slews [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set boundary [open $out_dir/model_boundary_${mode}_$corner_tag.tsv w]
foreach clock {core_clk cap_clk hclk} {
    set pin $ideal_pin($clock)
    if {![info exists grid_slews] || ![dict exists $ideal $clock $pin]} {
        error "views model: no ideal-edge arrival of $clock at $pin in $::env(MODEL_TABLE)"
    }
    set points [dict get $ideal $clock $pin]
    set indices [lsort -integer [dict keys $points]]
    set late [interpolate $grid_slews [lmap index $indices {lindex [dict get $points $index] 0}] $port_slew_late($clock)]
    set early [interpolate $grid_slews [lmap index $indices {lindex [dict get $points $index] 1}] $port_slew_early($clock)]
    set port_late($clock) [expr {$ideal_late($clock) - $late}]
    set port_early($clock) [expr {$ideal_early($clock) - $early}]
    puts $boundary "boundary\t$clock\t$pin\t[format %.6f $port_late($clock)]\t[format %.6f $port_early($clock)]"
}
close $boundary
read_sdc tests/cases/readback/asv_top_wrapper_$mode.sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out_dir/model_setup_${mode}_$corner_tag.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $out_dir/model_hold_${mode}_$corner_tag.rpt

# worst setup and hold slack through each port
proc slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    format %.6f $value
}
set ports [open $out_dir/model_ports_${mode}_$corner_tag.tsv w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set setup [slack [get_property $port slack_max]]
    set hold [slack [get_property $port slack_min]]

    # a port held by case analysis reads a slack of zero, so ports without paths are marked
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $side $port -path_delay min_max -unconstrained]] == 0} {
        set setup none
        set hold none
    }
    puts $ports "port\t$name\t$direction\t$setup\t$hold"
}
close $ports
