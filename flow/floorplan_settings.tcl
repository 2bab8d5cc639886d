# all lengths in microns

# legs
# The replica leg is the bottom of the L and the capture leg sits on its left end,
# so the notch (x capture_width..replica_width, y replica_height..die_height) is left for the DSP.
set replica_width 255.0
set replica_height 90.0
set capture_width 104.0
set capture_height 80.0
set die_height [expr {$replica_height + $capture_height}]
set core_margin 1.08

# utilization of each leg, (cells + taps + macros) / leg area
set utilization_target 0.62
set utilization_tolerance 0.04
# scan flops, repair buffers and taps may take a placed leg to this share
set utilization_placed_limit 0.70

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set macro_halo_x 1.08
set macro_halo_y 0.54

# capture macros, facing pairs in two rows of four
set capture_master fakeregfile_128x64
set capture_channel 7.0
set capture_row_gap 4.32
# the router counts obstructions that meet as a fault, so neighbouring pairs keep apart
set capture_pair_gap 1.0

# trial-log macros, one facing pair of two-high columns at the far end
set log_master fakeram_256x64
set log_channel 7.0
set log_edge_strip 8.0
set log_row_gap 1.0

# placement regions
set replica_pattern {replica\\?\[([0-9]+)\\?\]}
set far_end_pattern {^u_(search|ser|trial_log|ahb)[./]}
set anonymous_pattern {^_[0-9]+_$}
set region_fanout_limit 16
set region_density 0.70
set region_channel_min 2.0
set region_spine 4.32

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# pins
set pin_layers_vertical_edge {M4 M6}
# M4 by the capture pins is left to the macro pins, which sit on M4 at the macros' edges
set pin_layers_capture_edge {M6}
# The router takes the space beyond a notch edge for wide metal, so pins there end one
# wide-metal spacing short of the edge. The DSP reaches them across that gap.
set notch_pin_inset 0.1
set pin_layers_horizontal_edge {M5 M7}
set capture_pin_span [list [expr {$replica_height + 1.0}] [expr {$die_height - 1.0}]]
set settings_pin_span [list [expr {$replica_width - 48.0}] [expr {$replica_width - 4.0}]]
set ahb_pin_span [list 2.0 [expr {$replica_height - 2.0}]]
set core_clock_pin_x {98.0 102.0}
set pin_length 0.2

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 5.4
# M8 is at its maximum width, and 6 um a net leaves the 1.0 um spacing that wide M8 needs
set m8_width 2.0
set m8_pitch 6.0
set m9_width 3.9
set m9_pitch 10.0
set macro_grid_halo 0.27
set macro_m5_width 0.12
set macro_m5_pitch 1.2
# the first macro strap stands well inside the pin edge, clear of the pins' way out
set macro_m5_offset 0.9
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# bump field over the block
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {12.5 12.5}
set bump_feed_step 2.0
