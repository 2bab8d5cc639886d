# Revision B of the 1.35 GHz block, laid out again with spare cells: the block's limits, unchanged, since it meets every target of the block.
# Limits from the specification. Corners are the kit's SS, TT and FF; 5% OCV is the default derate.
kind = "block"
kit = "asap7"

# ceiling: twice the planned size of about 75,000 synthesized cells
cells = 150000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis: 3 mW per two-clock macro and 4 mW per single-port macro at full rate
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "cap_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# capture bus, the DSP abuts the notch
[[timing.port]]
name = ["cap_data*", "cap_phase*", "cap_valid"]
modes = ["func"]
input_ns = [0.0, 0.400]

# settings output to the DSP's coefficient shadow
[[timing.port]]
name = ["coef_data*", "coef_valid"]
modes = ["func"]
output_ns = [0.0, 0.335]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.100]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.100]

# one replay pass is 1,024 core cycles plus fill, and fill is at most 14 cycles
[[goal]]
figure = "bench_pass_cycles"
max = 1038

[[goal]]
figure = "bench_fill_cycles"
max = 14

# outline frozen with the RTL: a 255 um x 170 um bounding box less the 151 um x 80 um notch,
# an L of 31,270 um2 that the contents fill to 62% at the start
[[goal]]
figure = "die_area_um2"
max = 43350
