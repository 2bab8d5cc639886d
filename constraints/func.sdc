# times in ps, capacitance in fF

# clocks
# the 1.5 GHz grade sets ASV_GRADE to 1500 in its flow and sign-off, and only core_clk changes
set grade 1350
if {[info exists ::env(ASV_GRADE)]} {
    set grade $::env(ASV_GRADE)
}
set core_period [dict get {1350 740.7 1500 666.6} $grade]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cap_clk -period 1142.8 [get_ports cap_clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]

set_clock_uncertainty -setup 22.0 [get_clocks core_clk]
set_clock_uncertainty -setup 35.0 [get_clocks cap_clk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk cap_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros ship one typical view, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# scan shift and the clock gates' test enable are off in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan_mode holds the replica clock gates' test enable low
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# capture bus, the DSP abuts the notch
set capture_inputs [get_ports {cap_data[*] cap_phase[*] cap_valid}]
set capture_clock [at_mean_arrival cap_clk]
set_input_delay {*}$capture_clock -max 400.0 $capture_inputs
set_input_delay {*}$capture_clock -min 0.0 $capture_inputs

# settings port
set settings_outputs [get_ports {coef_data[*] coef_valid}]
set core_clock [at_mean_arrival core_clk]
set_output_delay {*}$core_clock -max 335.0 $settings_outputs
set_output_delay {*}$core_clock -min 0.0 $settings_outputs
set_input_delay {*}$core_clock -max 400.0 [get_ports coef_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports coef_ready]

# ahb-lite slave, hresetn is released in step with hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set ahb_clock [at_mean_arrival hclk]
set_input_delay {*}$ahb_clock -max 1100.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1100.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# asynchronous resets and crossings are bounded by one core period, rounded down to the ps
set crossing_bound [expr {floor($core_period)}]

# asynchronous resets
# core_rst_n reaches only its two-flop synchronizer, so it is bounded like a crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous pin has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# cap_rst_n reaches only its two-flop synchronizer, so it is bounded like a crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports cap_rst_n]
# an asynchronous pin has no hold relation to cap_clk
set_false_path -hold -from [get_ports cap_rst_n]

# clock domain crossings
# each crossing lands on a two-flop synchronizer or is data held stable behind one, so it needs only a bound near the faster period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_clk]
# arm, bank and tag into the capture writer are held from before arm rises, so hold does not apply
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_clk]
# done, its bank and tag, arm_seen and the capture reset level into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks core_clk]
# the capture side holds done, bank and tag until arm falls, so hold does not apply
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks core_clk]
# run, idle, reset levels, results and trial-log words into the ahb slave
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# core results hold from before run falls until the next start, and log words while their acknowledge is up, so hold does not apply
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# start, abort, hclk reset, configuration and log read requests into the core; the configuration is
# held from an hclk cycle before the request, which the core sees two core cycles later at the earliest
set_max_delay [expr {2 * $crossing_bound}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# configuration and log addresses are held while their request is up, so hold does not apply
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# capture reset level into the ahb slave's status synchronizer
set_max_delay 1140.0 -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks hclk]
# a synchronizer's first stage has no hold relation to the other clock
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks hclk]

# occupancy limit at the 1.5 GHz grade
# The limit is the product of two configuration registers. After either changes it holds for the
# next edge too, and the SER's starved registers, the product's only reader, load in neither of the
# two cycles that follow a change (k-induction by make proof, formal/occupancy_limit.sby; the same
# proof fails on a copy of the RTL whose ser_occupancy follows the AHB register every cycle). Hold
# stays at the launch edge. The block meets timing without it and keeps release 1.1's constraints.
if {$grade == 1500} {
    set occupancy_operands [get_cells {u_search.ser_occupancy* u_ser.symbol_count*}]
    set occupancy_product [get_cells {u_ser.occupancy_limit*}]
    set_multicycle_path 2 -setup -from $occupancy_operands -to $occupancy_product
    set_multicycle_path 1 -hold -from $occupancy_operands -to $occupancy_product
}

# scan chains, stitched within each clock domain; in functional mode their ends carry no tester timing
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 100.0 $core_chains
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_output_delay {*}$core_clock -max 100.0 $core_chain_outputs
set_output_delay {*}$core_clock -min 0.0 $core_chain_outputs
set_input_delay {*}$capture_clock -max 100.0 [get_ports {scan_in[6]}]
set_input_delay {*}$capture_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$capture_clock -max 100.0 [get_ports {scan_out[6]}]
set_output_delay {*}$capture_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$ahb_clock -max 100.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -max 100.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]
