# synthesis, layout, simulation and equivalence commands; the Makefile names only these variables
THREADS ?= 8

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_HOOK = tools/layout_hook.tcl
SIMULATE = poppy sim
EQUIVALENCE = eqcheck
EQUIVALENCE_JOB = tools/equivalence.py
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
REPAIR_HOOK = tools/repair_hook.tcl
