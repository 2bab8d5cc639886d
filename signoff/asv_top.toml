include = ["signoff/asv_top.limits.toml", "signoff/asv_block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/synth.v"
def = "build/layout/5_final.def"
gds = "build/layout/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hand-off views, committed beside the flow that builds them (make views)
[[rebuilt]]
committed = "views/asv_top.lef"
built = "build/layout/views/asv_top.lef"

[[rebuilt]]
committed = "views/asv_top_*.lib"
built = "build/layout/views/asv_top_*.lib"

[[rebuilt]]
committed = "views/asv_top_*.sdc"
built = "build/layout/views/asv_top_*.sdc"
