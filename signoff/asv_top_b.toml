include = ["signoff/asv_top_b.limits.toml", "signoff/asv_block.toml"]
design = "designs/asv_top_b.json"
patience = 3

# the patched RTL's synthesis, which the ECO's equivalence also reads, and revision B's
# routed design (make REV=B final)
[files]
synth = "build/asv_top_eco1/synth/synth.v"
def = "build/asv_top_b/layout/5_final.def"
gds = "build/asv_top_b/layout/5_final.gds"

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

# revision B's hand-off views, committed beside the flow that builds them (make REV=B views)
[[rebuilt]]
committed = "views/asv_top_b/asv_top.lef"
built = "build/asv_top_b/layout/views/asv_top.lef"

[[rebuilt]]
committed = "views/asv_top_b/asv_top_*.lib"
built = "build/asv_top_b/layout/views/asv_top_*.lib"

[[rebuilt]]
committed = "views/asv_top_b/asv_top_*.sdc"
built = "build/asv_top_b/layout/views/asv_top_*.sdc"

# the spares as the spare stage placed them, which the spare check holds to the final layout
[[rebuilt]]
committed = "views/asv_top_b/spares.tsv"
built = "build/asv_top_b/layout/views/spares.tsv"
