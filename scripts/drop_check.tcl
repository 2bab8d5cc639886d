# Static drop of each rail on the placed layout, before routing.
# The sign-off's drop check needs routed nets, so this project check judges the grid as the
# floorplan built it, under the cells and macros of the clock-tree stage:
#   cells   typical corner (the sign-off's power corner), placed netlist, wire parasitics
#           estimated from placement; each register output and input port toggles as its RTL
#           signal does in the bench's workload run (scripts/register_activity.py), and the
#           timing tool propagates that through the logic; clocks at their SDC periods
#   macros  each at its Liberty power plus the limits' macro power, as the sign-off counts them
#   feed    the bump feed points on the M9 straps (scripts/bump_sources.py --vsrc)
# Inputs from the environment: DROP_STAGE (database), DROP_DIR (sources in, results out),
# MACRO_MW (master and milliwatts, in pairs), ACTIVITY (the workload's toggle table).
set drop_dir $::env(DROP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

define_corners typical
foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(DROP_STAGE)
# the scan swap and repair leave new cells' supply pins open until routing connects them
global_connect

# wire resistances: the platform's, and M8 and M9 as the floorplan sets them
source $platform/setRC.tcl
source flow/floorplan_settings.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# workload activity: toggles per core_clk cycle, the cycle counted from core_clk's own toggles
set toggles [dict create]
set table [open $::env(ACTIVITY)]
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] name count high
    dict set toggles $name [list $count $high]
}
close $table
set core_cycles [expr {[lindex [dict get $toggles core_clk] 0] / 2.0}]
if {$core_cycles < 1000} {
    error "the activity table holds $core_cycles core_clk cycles"
}
set registers 0
set annotated 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$inst getName]
    incr registers
    set signal [lindex [split [string map {\\ ""} $name] "\$"] 0]
    if {![dict exists $toggles $signal]} {
        continue
    }
    lassign [dict get $toggles $signal] count high
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        # scan flops give the complement on QN
        set duty [expr {[string match QN* $pin] ? 1.0 - $high : $high}]
        set_power_activity -pins [get_pins "$name/$pin"] -activity [expr {$count / $core_cycles}] -duty $duty -clock core_clk
    }
    incr annotated
}
set ports 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[dict exists $toggles $name] && $name ni {core_clk cap_clk hclk}} {
        lassign [dict get $toggles $name] count high
        set_power_activity -input_ports $port -activity [expr {$count / $core_cycles}] -duty $high -clock core_clk
        incr ports
    }
}
puts "activity: $annotated of $registers registers and $ports input ports from the workload, $core_cycles core_clk cycles"

# power of every instance; the macros get the limits' power on top of their Liberty power
set extra_mw [dict create {*}$::env(MACRO_MW)]
set corner [sta::find_corner typical]
set report [open $drop_dir/power.tsv w]
puts $report "instance\tmaster\tliberty_mw\tadded_mw"
set cells_mw 0.0
set macros_mw 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        continue
    }
    set liberty_mw [expr {[lindex [sta::instance_power $sta_inst $corner] 3] * 1e3}]
    if {[dict exists $extra_mw $master]} {
        set added [dict get $extra_mw $master]
        set total_w [expr {($liberty_mw + $added) * 1e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $total_w
        set macros_mw [expr {$macros_mw + $liberty_mw + $added}]
        incr macro_count
        puts $report [format "%s\t%s\t%.4f\t%.4f" [$inst getName] $master $liberty_mw $added]
    } else {
        set cells_mw [expr {$cells_mw + $liberty_mw}]
    }
}
close $report
set summary [open $drop_dir/summary.tsv w]
puts $summary [format "cells_mw\t%.3f" $cells_mw]
puts $summary [format "macros_mw\t%.3f" $macros_mw]
puts $summary "macros\t$macro_count"
puts $summary "registers\t$registers"
puts $summary "registers_annotated\t$annotated"
puts $summary "input_ports_annotated\t$ports"
close $summary

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $drop_dir/$net.vsrc -voltage_file $drop_dir/$net.voltage.csv \
        -error_file $drop_dir/$net.errors.txt
}
