include = ["signoff/asv_top_eco1.limits.toml", "signoff/asv_block.toml"]
design = "designs/asv_top_eco1.json"
patience = 3

# the patched RTL's synthesis and the ECO's routed design (make ECO=1 final at commit 0897525)
[files]
synth = "build/asv_top_eco1/synth/synth.v"
def = "build/asv_top_eco1/layout/5_final.def"
gds = "build/asv_top_eco1/layout/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "qualified"
from = ["u_ahb.axis_wrap"]
reason = "WRAP is a search setting like the axis bounds: written only while the core is idle, and taken by the core on the synchronized start request"

# the block's routed database as make rebuilds it; the change keeps its ports, pins, outline,
# placement and clock tree
[frozen]
start = "build/layout/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb.axis_wrap$_DFFE_PP_", "u_search.phase_wrap$_DFFE_PP_"]
reason = "the change adds two flops, WRAP in the hclk domain (u_ahb.axis_wrap) and its copy taken into the core at START (u_search.phase_wrap), each a new sink on a register leaf of its own clock; it removes no start cell"

# The patch is 47 cells (2 flops and 45 gates) as flow/wrap_eco.tcl makes it, and its repair may
# add at most as many again. A start cell changes only its threshold flavour, at most one for each
# gate of the patch, and none moves or is removed. The router also rewires neighbouring nets:
# the first measured round rerouted 119 nets, 101 of them with changed pins, so the goal allows
# twice that count.
[[goal]]
figure = "cells_added"
max = 94

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 45

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 238

# the ECO's hand-off views, built by make ECO=1 views at commit 0897525
[[rebuilt]]
committed = "views/asv_top_eco1/asv_top.lef"
built = "build/asv_top_eco1/layout/views/asv_top.lef"

[[rebuilt]]
committed = "views/asv_top_eco1/asv_top_*.lib"
built = "build/asv_top_eco1/layout/views/asv_top_*.lib"

[[rebuilt]]
committed = "views/asv_top_eco1/asv_top_*.sdc"
built = "build/asv_top_eco1/layout/views/asv_top_*.sdc"
