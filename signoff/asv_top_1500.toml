include = ["signoff/asv_top_1500.limits.toml", "signoff/asv_block.toml"]
design = "designs/asv_top_1500.json"
patience = 3

[files]
synth = "build/asv_top_1500/synth/synth.v"
def = "build/asv_top_1500/layout/5_final.def"
gds = "build/asv_top_1500/layout/5_final.gds"

# the constraints take the grade's core_clk period from ASV_GRADE
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { ASV_GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { ASV_GRADE = "1500" }

# hand-off views, committed beside the flow that builds them (make views GRADE=1500)
[[rebuilt]]
committed = "views/asv_top_1500/asv_top.lef"
built = "build/asv_top_1500/layout/views/asv_top.lef"

[[rebuilt]]
committed = "views/asv_top_1500/asv_top_*.lib"
built = "build/asv_top_1500/layout/views/asv_top_*.lib"

[[rebuilt]]
committed = "views/asv_top_1500/asv_top_*.sdc"
built = "build/asv_top_1500/layout/views/asv_top_*.sdc"
