# rising clock arrival at every sink, with and without the OCV derate, both corners, one SPEF
set layout_dir $::env(LAYOUT_DIR)
set spef_file $::env(SKEW_SPEF)
set out_file $::env(SKEW_OUT)
set stage_input $layout_dir/5_final.odb
source flow/setup.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}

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

set pattern {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) f}
proc arrivals {pin corner} {
    global pattern
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set found {}
    foreach line [split [string trim $text] \n] {
        if {[regexp $pattern $line -> clock early late]} {
            lappend found $clock $early $late
        }
    }
    if {[llength $found] != 3} {
        error "arrival at [get_full_name $pin]: $text"
    }
    return $found
}

set table {}
foreach derate {on off} {
    if {$derate eq "off"} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        set_timing_derate -cell_delay -early 1.0 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
        set_timing_derate -cell_delay -late 1.0 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
    }
    foreach corner {slow fast} {
        dict for {name entry} $sink_pins {
            lassign $entry pin kind
            lassign [arrivals $pin $corner] clock early late
            dict lappend table $name $early $late
            if {$derate eq "on" && $corner eq "slow"} {
                dict set info $name [list $clock $kind [get_property [get_cells -of_objects $pin] ref_name]]
            }
        }
    }
}

set out [open $out_file w]
puts $out "pin\tclock\tkind\tmaster\tss_early\tss_late\tff_early\tff_late\tss_early_nd\tss_late_nd\tff_early_nd\tff_late_nd"
dict for {name values} $table {
    puts $out [join [concat [list $name] [dict get $info $name] $values] \t]
}
close $out
puts "skew study: [dict size $table] sinks to $out_file"
