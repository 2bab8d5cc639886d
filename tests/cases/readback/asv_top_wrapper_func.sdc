# times in ps, capacitance in fF

# clocks at the wrapper's ports, as in the block's functional constraints
# the 1.5 GHz grade sets ASV_GRADE to 1500, and only core_clk changes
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
set_propagated_clock [get_clocks {core_clk cap_clk hclk}]

# Each clock reaches the model's pin at the arrival and slew that the block's own
# clock port has. A driving cell here would see the pin's clock net as one lumped
# load, which at SS brought cap_clk 13 ps later than the block's RC net does.
foreach clock {core_clk cap_clk hclk} {
    set_clock_latency -source -late $port_late($clock) [get_clocks $clock]
    set_clock_latency -source -early $port_early($clock) [get_clocks $clock]
    set_input_transition -max $port_slew_late($clock) [get_ports $clock]
    set_input_transition -min $port_slew_early($clock) [get_ports $clock]
}

# The block's budgets count from the clock at a reference register near the mean
# arrival, which the model does not carry. Input delays take the reference's late
# arrival for setup and its early one for hold, as a launching clock does. Output
# delays take the late arrival for setup and the early one for hold as well, the
# reverse of a capturing clock, so their clocks carry the two latencies swapped.
foreach clock {core_clk cap_clk hclk} period [list $core_period 1142.8 2500.0] uncertainty {22.0 35.0 75.0} {
    create_clock -name ${clock}_launch -period $period
    set_clock_latency -max $reference_late($clock) [get_clocks ${clock}_launch]
    set_clock_latency -min $reference_early($clock) [get_clocks ${clock}_launch]
    create_clock -name ${clock}_capture -period $period
    set_clock_latency -min $reference_late($clock) [get_clocks ${clock}_capture]
    set_clock_latency -max $reference_early($clock) [get_clocks ${clock}_capture]
    set_clock_uncertainty -setup $uncertainty [get_clocks "${clock}_launch ${clock}_capture"]
    set_clock_uncertainty -hold 8.0 [get_clocks "${clock}_launch ${clock}_capture"]
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# capture bus
set capture_inputs [get_ports {cap_data[*] cap_phase[*] cap_valid}]
set_input_delay -clock cap_clk_launch -max 400.0 $capture_inputs
set_input_delay -clock cap_clk_launch -min 0.0 $capture_inputs

# settings port
set settings_outputs [get_ports {coef_data[*] coef_valid}]
set_output_delay -clock core_clk_capture -max 335.0 $settings_outputs
set_output_delay -clock core_clk_capture -min 0.0 $settings_outputs
set_input_delay -clock core_clk_launch -max 400.0 [get_ports coef_ready]
set_input_delay -clock core_clk_launch -min 0.0 [get_ports coef_ready]

# ahb-lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay -clock hclk_launch -max 1100.0 $ahb_inputs
set_input_delay -clock hclk_launch -min 0.0 $ahb_inputs
set_output_delay -clock hclk_capture -max 1100.0 $ahb_outputs
set_output_delay -clock hclk_capture -min 0.0 $ahb_outputs

# asynchronous resets, bounded by one core period rounded down to the ps
set crossing_bound [expr {floor($core_period)}]
# core_rst_n reaches only its two-flop synchronizer, so it is bounded like a crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous pin has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# cap_rst_n reaches only its two-flop synchronizer, so it is bounded like a crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports cap_rst_n]
# an asynchronous pin has no hold relation to cap_clk
set_false_path -hold -from [get_ports cap_rst_n]

# scan chain ends
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay -clock core_clk_launch -max 100.0 $core_chains
set_input_delay -clock core_clk_launch -min 0.0 $core_chains
set_output_delay -clock core_clk_capture -max 100.0 $core_chain_outputs
set_output_delay -clock core_clk_capture -min 0.0 $core_chain_outputs
set_input_delay -clock cap_clk_launch -max 100.0 [get_ports {scan_in[6]}]
set_input_delay -clock cap_clk_launch -min 0.0 [get_ports {scan_in[6]}]
set_output_delay -clock cap_clk_capture -max 100.0 [get_ports {scan_out[6]}]
set_output_delay -clock cap_clk_capture -min 0.0 [get_ports {scan_out[6]}]
set_input_delay -clock hclk_launch -max 100.0 [get_ports {scan_in[7]}]
set_input_delay -clock hclk_launch -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock hclk_capture -max 100.0 [get_ports {scan_out[7]}]
set_output_delay -clock hclk_capture -min 0.0 [get_ports {scan_out[7]}]
