include tools/tools.mk

BUILD := build
STAGE := python3 scripts/stage.py

# GRADE=1500 builds the 1.5 GHz grade in a folder of its own, with its constraints and flow settings
GRADE ?= 1350
ifeq ($(GRADE),1350)
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
SIGNOFF_CONFIG := signoff/asv_top.toml
GRADE_ENV :=
ROUTED_STAGE := 4_route
ROUTED_TARGET := route
CORE_PERIOD_NS := 0.7407
else
SYNTH_DIR := $(BUILD)/asv_top_$(GRADE)/synth
LAYOUT_DIR := $(BUILD)/asv_top_$(GRADE)/layout
SIGNOFF_CONFIG := signoff/asv_top_$(GRADE).toml
GRADE_ENV := ASV_GRADE=$(GRADE) GRADE_SETTINGS=flow/grade_$(GRADE).tcl ROUTED_STAGE=4_eco
ROUTED_STAGE := 4_eco
ROUTED_TARGET := eco
CORE_PERIOD_NS := 0.6666
endif
# the phase-wrap ECO's sources (asv_top_eco1): the RTL and testbench patched in a copy, and the
# patched RTL's synthesis, which revision B lays out
BLOCK_LAYOUT_DIR := $(BUILD)/layout
ECO_DIR := $(BUILD)/asv_top_eco1
ECO_SOURCE := $(ECO_DIR)/source
# REV=B selects revision B of the 1.35 GHz block (asv_top_b): the ECO's patched RTL and its
# synthesis, laid out again by the block's flow with the spare stage after global placement
REV ?=
REV_DIR := $(BUILD)/asv_top_b
REV_SOURCE := $(REV_DIR)/source
ifeq ($(REV),B)
SYNTH_DIR := $(ECO_DIR)/synth
LAYOUT_DIR := $(REV_DIR)/layout
SIGNOFF_CONFIG := signoff/asv_top_b.toml
ROUTED_STAGE := 4_eco
ROUTED_TARGET := eco
REV_ENV := SPARE_STAGE=flow/spares.tcl SPARE_AVOID=flow/spare_avoid.tsv GRADE_SETTINGS=flow/revision_b.tcl ROUTED_STAGE=4_eco
REV_SETTINGS := flow/revision_b.tcl
SPARE_INPUTS := flow/spares.tcl flow/spare_avoid.tsv
SPARE_OPTION := --spares $(LAYOUT_DIR)/2_spares.tsv
SCAN_WORK := --work $(LAYOUT_DIR)/scan_shift
endif
ifeq ($(REV),B)
FLOORPLAN_CHECK_DEF := $(LAYOUT_DIR)/2_place.def
DROP_BEFORE := cts
DROP_DATABASE := $(LAYOUT_DIR)/3_cts.odb
DROP_FLOORPLAN := $(LAYOUT_DIR)/1_floorplan.def
BENCH_FILES := $(REV_SOURCE)/tb/files.f
XCHECK_LOG := $(REV_DIR)/xcheck/xcheck.log
RTL_FILE_LIST := $(ECO_SOURCE)/rtl/files.f
else
FLOORPLAN_CHECK_DEF := $(LAYOUT_DIR)/2_place.def
DROP_BEFORE := cts
DROP_DATABASE := $(LAYOUT_DIR)/3_cts.odb
DROP_FLOORPLAN := $(LAYOUT_DIR)/1_floorplan.def
BENCH_FILES := tb/files.f
XCHECK_LOG := $(BUILD)/xcheck/xcheck.log
RTL_FILE_LIST := rtl/files.f
endif
LAYOUT_ENV := $(strip $(GRADE_ENV) $(REV_ENV) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_DIR)/synth.v THREADS=$(THREADS) LAYOUT_HOOK=$(LAYOUT_HOOK))
LAYOUT_COMMON := flow/setup.tcl flow/regions.tcl $(LAYOUT_HOOK) constraints $(if $(GRADE_ENV),flow/grade_$(GRADE).tcl) $(REV_SETTINGS)

.PHONY: all cases synth floorplan place cts route eco final picture check-floorplan early equivalence \
        function function-1500 test signoff views scan clock-report clock-ports skew-study cell-mix x-check x-check-1500 project-checks clean

all: final

# expected results of the bench, from the reference model
cases:
	python3 model/make_cases.py

# revision B's testbench is built with its synthesis, so that the sign-off finds it in a clean build
ifeq ($(REV),B)
SYNTH_TARGET := wrap-synth revision-source
else
SYNTH_TARGET := synth-rtl
endif
synth: $(SYNTH_TARGET)

synth-rtl:
	mkdir -p $(SYNTH_DIR)
	$(STAGE) $(SYNTH_DIR)/.stamp rtl constraints/func.sdc tools/synth.tcl -- \
	    sh -c '$(strip $(GRADE_ENV) $(SYNTHESIZE)) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }'
	python3 scripts/cell_count.py $(SYNTH_DIR)/synth.v

floorplan: synth
	mkdir -p $(LAYOUT_DIR)
	$(STAGE) $(LAYOUT_DIR)/1_floorplan.stamp $(SYNTH_DIR)/synth.v flow/floorplan.tcl flow/floorplan_settings.tcl $(LAYOUT_COMMON) -- \
	    sh -c '$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1 || { tail -30 $(LAYOUT_DIR)/1_floorplan.log; exit 1; }'

place: floorplan
	$(STAGE) $(LAYOUT_DIR)/2_place.stamp $(LAYOUT_DIR)/1_floorplan.stamp flow/place.tcl flow/scan_insert.tcl flow/scan_stitch.tcl $(SPARE_INPUTS) $(LAYOUT_COMMON) -- \
	    sh -c '$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(LAYOUT_DIR)/2_place.log 2>&1 || { tail -30 $(LAYOUT_DIR)/2_place.log; exit 1; }'

cts: place
	$(STAGE) $(LAYOUT_DIR)/3_cts.stamp $(LAYOUT_DIR)/2_place.stamp flow/cts.tcl flow/skew_schedule.tcl flow/clock_ports.tcl $(LAYOUT_COMMON) -- \
	    sh -c '$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(LAYOUT_DIR)/3_cts.log 2>&1 || { tail -30 $(LAYOUT_DIR)/3_cts.log; exit 1; }'

route: cts
	$(STAGE) $(LAYOUT_DIR)/4_route.stamp $(LAYOUT_DIR)/3_cts.stamp flow/route.tcl $(LAYOUT_COMMON) -- \
	    sh -c '$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(LAYOUT_DIR)/4_route.log 2>&1 || { tail -30 $(LAYOUT_DIR)/4_route.log; exit 1; }'

# The router's own extraction gave 12% more wire capacitance than the sign-off's and
# took no via resistance from the technology, so OpenROAD's extractor writes the parasitics.
EXTRACT := openroad -exit -no_splash -threads $(THREADS)

# the grade's routed design is repaired on its own extracted wires before the final stage
eco: route
	$(STAGE) $(LAYOUT_DIR)/4_eco.stamp $(LAYOUT_DIR)/4_route.stamp flow/eco.tcl flow/extract.tcl $(REPAIR_HOOK) $(LAYOUT_COMMON) -- \
	    sh -c '$(strip $(GRADE_ENV) LAYOUT_DIR=$(LAYOUT_DIR)) EXTRACT_STAGE=4_route $(EXTRACT) flow/extract.tcl > $(LAYOUT_DIR)/4_extract.log 2>&1 && \
	        $(LAYOUT_ENV) REPAIR_HOOK=$(REPAIR_HOOK) $(LAYOUT) flow/eco.tcl > $(LAYOUT_DIR)/4_eco.log 2>&1' || { tail -20 $(LAYOUT_DIR)/4_extract.log $(LAYOUT_DIR)/4_eco.log 2>/dev/null; exit 1; }

final: $(ROUTED_TARGET)
	$(STAGE) $(LAYOUT_DIR)/5_final.stamp $(LAYOUT_DIR)/$(ROUTED_STAGE).stamp flow/final.tcl flow/extract.tcl scripts/merge_gds.py $(LAYOUT_COMMON) -- \
	    sh -c '$(LAYOUT_ENV) $(LAYOUT) flow/final.tcl > $(LAYOUT_DIR)/5_final.log 2>&1 && \
	        $(strip $(GRADE_ENV) LAYOUT_DIR=$(LAYOUT_DIR)) $(EXTRACT) flow/extract.tcl > $(LAYOUT_DIR)/5_extract.log 2>&1 && \
	        python3 scripts/merge_gds.py $(LAYOUT_DIR)' || { tail -20 $(LAYOUT_DIR)/5_final.log $(LAYOUT_DIR)/5_extract.log 2>/dev/null; exit 1; }

# the ECO's sources: the RTL and testbench with the patches in eco/ applied
.PHONY: wrap-source wrap-synth wrap-function
wrap-source:
	$(STAGE) $(ECO_SOURCE)/.stamp rtl tb eco -- \
	    sh -c 'rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
	        patch -s -d $(ECO_SOURCE) -p1 < eco/rtl.patch && patch -s -d $(ECO_SOURCE) -p1 < eco/tb.patch && \
	        sed -i "s#^rtl/#$(ECO_SOURCE)/rtl/#" $(ECO_SOURCE)/rtl/files.f && \
	        sed -i "s#^-f rtl/#-f $(ECO_SOURCE)/rtl/#; s#^tb/#$(ECO_SOURCE)/tb/#" $(ECO_SOURCE)/tb/files.f'

# the patched RTL's synthesis
wrap-synth: wrap-source
	mkdir -p $(ECO_DIR)/synth
	$(STAGE) $(ECO_DIR)/synth/.stamp $(ECO_SOURCE)/rtl constraints/func.sdc tools/synth.tcl -- \
	    sh -c '$(SYNTHESIZE) $(ECO_DIR)/synth $(THREADS) $(ECO_SOURCE)/rtl/files.f > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -30 $(ECO_DIR)/synth/synth.log; exit 1; }'
	python3 scripts/cell_count.py $(ECO_DIR)/synth/synth.v

wrap-function: wrap-source
	signoff run signoff/asv_top_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/asv_top_eco1_function

# revision B's sources: the ECO's patched RTL as it is, and its patched testbench with
# revision B's own cases applied on top
.PHONY: revision-source revision-function
revision-source: wrap-source
	$(STAGE) $(REV_SOURCE)/.stamp $(ECO_SOURCE)/tb revision_b/tb.patch -- \
	    sh -c 'rm -rf $(REV_SOURCE) && mkdir -p $(REV_SOURCE) && cp -r $(ECO_SOURCE)/tb $(REV_SOURCE)/ && \
	        patch -s -d $(REV_SOURCE) -p1 < revision_b/tb.patch && \
	        sed -i "s#^$(ECO_SOURCE)/tb/#$(REV_SOURCE)/tb/#" $(REV_SOURCE)/tb/files.f'

# revision B's fault copies: each patch of revision_b/faults in a copy of the patched RTL must fail the runs named for it
.PHONY: revision-faults
revision-faults: revision-source
	SIMULATE="$(SIMULATE)" sh revision_b/faults/run_faults.sh $(REV_DIR)/faults $(ECO_SOURCE)/rtl $(REV_SOURCE)/tb/files.f

revision-function: revision-source
	signoff run signoff/asv_top_b.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/asv_top_b_function

picture:
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl

# congestion map of a clock-tree-stage layout, with the spare stage's avoid boxes and a picture;
# the viewer session returns 0 even on an error, so the picture is checked afterwards
CONGESTION_LAYOUT ?= $(BLOCK_LAYOUT_DIR)
CONGESTION_TABLE ?= $(CONGESTION_LAYOUT)/3_cts_congestion.tsv
CONGESTION_AVOID ?= flow/spare_avoid.tsv
CONGESTION_PNG ?= doc/images/congestion_12.png
.PHONY: congestion-map
congestion-map:
	LAYOUT_DIR=$(CONGESTION_LAYOUT) CONGESTION_TABLE=$(CONGESTION_TABLE) THREADS=$(THREADS) \
	    openroad -exit -no_splash scripts/congestion_map.tcl
	python3 scripts/congestion_map.py $(CONGESTION_TABLE) $(CONGESTION_AVOID)
	rm -f $(CONGESTION_PNG)
	LAYOUT_DIR=$(CONGESTION_LAYOUT) CONGESTION_TABLE=$(CONGESTION_TABLE) SPARE_AVOID=$(CONGESTION_AVOID) \
	    CONGESTION_PNG=$(CONGESTION_PNG) QT_QPA_PLATFORM=offscreen timeout 600 \
	    openroad -no_splash -gui scripts/congestion_picture.tcl
	test -s $(CONGESTION_PNG)

# revision B's layout with its spares marked, and the control region closer
.PHONY: spare-picture
spare-picture:
	LAYOUT_DIR=$(REV_DIR)/layout QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/spare_picture.tcl

check-floorplan:
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_DEF) $(SPARE_OPTION)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/2_place.def

# the last netlist that the flow wrote, against the RTL
EQUIVALENCE_NETLIST ?= $(LAYOUT_DIR)/2_place.v
equivalence:
	RTL_FILE_LIST=$(RTL_FILE_LIST) python3 $(EQUIVALENCE_JOB) $(SYNTH_DIR) $(dir $(SYNTH_DIR))equivalence $(EQUIVALENCE_NETLIST)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

function-1500:
	signoff run signoff/asv_top_1500.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/asv_top_1500_function

# what CI runs
test:
	bash scripts/test.sh

# hand-off views: abstract, netlist and constraints from the layout, and a timing
# model of each mode and corner characterized on the routed block, side by side
MODEL_VIEWS := func_SS func_FF shift_SS shift_FF
MODEL_THREADS ?= 3
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
views: final
	$(STAGE) $(LAYOUT_DIR)/views.stamp $(LAYOUT_DIR)/5_final.stamp flow/views.tcl scripts/abstract_notch.py \
	        scripts/model_characterize.tcl scripts/model_liberty.py $(LAYOUT_COMMON) -- \
	    sh -c '$(LAYOUT_ENV) $(LAYOUT) flow/views.tcl > $(LAYOUT_DIR)/views.log 2>&1 || { tail -30 $(LAYOUT_DIR)/views.log; exit 1; }; \
	        $(strip $(GRADE_ENV) python3) scripts/abstract_notch.py $(LAYOUT_DIR)/views/asv_top_cover.lef $(LAYOUT_DIR)/views/asv_top_drawn.lef \
	            $(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/views/asv_top.lef && rm $(LAYOUT_DIR)/views/asv_top_cover.lef $(LAYOUT_DIR)/views/asv_top_drawn.lef || exit 1; \
	        for view in $(MODEL_VIEWS); do \
	            rm -f $(LAYOUT_DIR)/model_$$view.tsv; \
	            $(GRADE_ENV) MODE=$${view%_*} CORNER_TAG=$${view#*_} NETLIST=$(LAYOUT_DIR)/views/asv_top.v SPEF=$(LAYOUT_DIR)/5_final.spef \
	                MODEL_TABLE=$(LAYOUT_DIR)/model_$$view.tsv sta -no_splash -exit -threads $(MODEL_THREADS) \
	                scripts/model_characterize.tcl > $(LAYOUT_DIR)/model_$$view.log 2>&1 & \
	        done; wait; \
	        for view in $(MODEL_VIEWS); do \
	            $(strip $(GRADE_ENV) python3) scripts/model_liberty.py $(LAYOUT_DIR)/model_$$view.tsv \
	                $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$${view#*_}_nldm_220122.lib.gz $(LAYOUT_DIR)/5_final.def \
	                asv_top_$$view $(LAYOUT_DIR)/views/asv_top_$$view.lib || { grep -v "^Warning" $(LAYOUT_DIR)/model_$$view.log | tail -5; exit 1; }; \
	        done'
	$(if $(SPARE_OPTION),{ echo '# written by the spare stage (flow/spares.tcl) and copied by make views'; \
	    cat $(LAYOUT_DIR)/2_spares.tsv; } > $(LAYOUT_DIR)/views/spares.tsv)

# the hand-off views read back as an integrator would, from any build folder; the
# block sessions can run side by side with -j 4
.PHONY: views-check
READBACK_DIR ?= $(LAYOUT_DIR)/readback
VIEWS_SPEF_SS ?= $(LAYOUT_DIR)/5_final.spef
VIEWS_SPEF_FF ?= $(LAYOUT_DIR)/5_final.spef
EMPTY_MACROS := fakeram_256x64 fakeregfile_128x64
READBACK_BLOCK := $(foreach view,$(MODEL_VIEWS),$(READBACK_DIR)/block_ports_$(view).tsv)

$(READBACK_DIR)/block_ports_%.tsv: $(LAYOUT_DIR)/views/asv_top.v $(LAYOUT_DIR)/model_%.tsv scripts/views_block_ports.tcl \
        constraints/func.sdc constraints/shift.sdc
	mkdir -p $(READBACK_DIR)
	$(GRADE_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER_TAG=$(word 2,$(subst _, ,$*)) READBACK_DIR=$(READBACK_DIR) \
	    MODEL_TABLE=$(LAYOUT_DIR)/model_$*.tsv \
	    NETLIST=$(LAYOUT_DIR)/views/asv_top.v SPEF=$(VIEWS_SPEF_$(word 2,$(subst _, ,$*))) \
	    sta -no_splash -exit scripts/views_block_ports.tcl > $(READBACK_DIR)/block_$*.log 2>&1 || \
	    { rm -f $@; grep -v '^Warning' $(READBACK_DIR)/block_$*.log | tail -5; exit 1; }

views-check: $(READBACK_BLOCK)
	status=0; \
	python3 scripts/views_layout.py $(LAYOUT_DIR)/views/asv_top.lef $(LAYOUT_DIR)/5_final.gds $(EMPTY_MACROS) || status=1; \
	python3 scripts/views_netlist.py $(LAYOUT_DIR) || status=1; \
	RTL_FILE_LIST=$(RTL_FILE_LIST) python3 $(EQUIVALENCE_JOB) $(SYNTH_DIR) $(READBACK_DIR)/equivalence $(LAYOUT_DIR)/views/asv_top.v || status=1; \
	READBACK_DIR=$(READBACK_DIR) BLOCK_LEF=$(LAYOUT_DIR)/views/asv_top.lef $(LAYOUT) scripts/views_route.tcl \
	    > $(READBACK_DIR)/route.log 2>&1 || status=1; \
	grep '^views route' $(READBACK_DIR)/route.log || { tail -5 $(READBACK_DIR)/route.log; status=1; }; \
	for view in $(MODEL_VIEWS); do \
	    MODEL_LIB=$(LAYOUT_DIR)/views/asv_top_$$view.lib MODEL_TABLE=$(LAYOUT_DIR)/model_$$view.tsv \
	        $(GRADE_ENV) MODE=$${view%_*} CORNER_TAG=$${view#*_} READBACK_DIR=$(READBACK_DIR) \
	        BLOCK_PORTS=$(READBACK_DIR)/block_ports_$$view.tsv \
	        sta -no_splash -exit scripts/views_model.tcl > $(READBACK_DIR)/model_$$view.log 2>&1 || \
	        { grep -v '^Warning' $(READBACK_DIR)/model_$$view.log | tail -5; status=1; }; \
	done; \
	python3 scripts/views_timing.py $(READBACK_DIR) $(LAYOUT_DIR)/views || status=1; \
	exit $$status

# the project's own checks of what the sign-off command does not measure
SCAN_NETLIST ?= $(LAYOUT_DIR)/5_final.v
scan:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SPARE_OPTION) $(SCAN_WORK)

CLOCK_STAGE ?= 5_final
clock-report:
	LAYOUT="$(LAYOUT)" $(LAYOUT_ENV) python3 scripts/clock_report.py --stage $(CLOCK_STAGE) $(SPARE_OPTION)

# The router's own timer put the worst setup slack of run 008 0.75 ps below the sign-off's figure,
# so these sessions run in OpenROAD, whose timer is the one that the sign-off uses.
SIGNOFF_DIR ?= $(BUILD)/signoff/asv_top
WORST_PATHS_DIR ?= $(BUILD)/worst_paths
WORST_PATHS_THREADS ?= 4
WORST_PATHS_SPEF ?=
WORST_PATHS_AGREEMENT ?=
WORST_PATHS_GRADE ?=
.PHONY: worst-paths grade-start grade-whatif
worst-paths:
	TIMER="openroad -exit -no_splash -threads $(WORST_PATHS_THREADS)" python3 scripts/worst_paths.py \
	    --layout-dir $(LAYOUT_DIR) --signoff-dir $(SIGNOFF_DIR) --output-dir $(WORST_PATHS_DIR) \
	    $(if $(WORST_PATHS_SPEF),--spef $(WORST_PATHS_SPEF)) $(if $(WORST_PATHS_AGREEMENT),--agreement $(WORST_PATHS_AGREEMENT)) \
	    $(if $(WORST_PATHS_GRADE),--grade $(WORST_PATHS_GRADE))

# where the clock paths of the failing setup paths part, at SS in functional mode; with a worst-paths
# table the class slacks are held to it
CLOCK_PATHS_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
CLOCK_PATHS_DIR ?= $(BUILD)/clock_paths
CLOCK_PATHS_WORST_PATHS ?=
.PHONY: clock-paths
clock-paths:
	mkdir -p $(CLOCK_PATHS_DIR)
	SIGNOFF_DIR=$(CLOCK_PATHS_SIGNOFF_DIR) MODE=func CORNER=SS OUTPUT=$(CLOCK_PATHS_DIR)/func_SS.tsv \
	    SPEF=$(CLOCK_PATHS_SIGNOFF_DIR)/parasitics/SS.spef $(if $(ASV_GRADE),ASV_GRADE=$(ASV_GRADE)) \
	    openroad -exit -no_splash -threads 3 scripts/clock_paths.tcl > $(CLOCK_PATHS_DIR)/func_SS.log 2>&1 \
	    || { tail -5 $(CLOCK_PATHS_DIR)/func_SS.log; exit 1; }
	python3 scripts/clock_paths.py $(CLOCK_PATHS_DIR)/func_SS.tsv --output $(CLOCK_PATHS_DIR)/clock_paths.rst \
	    $(if $(CLOCK_PATHS_WORST_PATHS),--worst-paths $(CLOCK_PATHS_WORST_PATHS))

# The 1.5 GHz grade starts from the block's routed layout, timed by the sign-off under the grade's
# constraints. Its slack check fails there, so the run is judged by the worst-paths tables alone.
# The block's files take the place of the grade's own, so the grade's stage stamps are removed and
# its next flow starts afresh.
GRADE_DIR := $(BUILD)/asv_top_1500
grade-start: final
	mkdir -p $(GRADE_DIR)/synth $(GRADE_DIR)/layout
	rm -f $(GRADE_DIR)/synth/.stamp $(GRADE_DIR)/layout/*.stamp
	cp $(SYNTH_DIR)/synth.v $(GRADE_DIR)/synth/
	cp $(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/5_final.gds $(GRADE_DIR)/layout/
	signoff run signoff/asv_top_1500.toml --only corners,parasitics,slack -j 4 --out $(GRADE_DIR)/signoff_start \
	    > $(GRADE_DIR)/signoff_start.log 2>&1 || grep -q '^SIGNOFF FAIL' $(GRADE_DIR)/signoff_start.log
	$(MAKE) worst-paths LAYOUT_DIR=$(GRADE_DIR)/layout SIGNOFF_DIR=$(GRADE_DIR)/signoff_start \
	    WORST_PATHS_DIR=$(GRADE_DIR)/worst_paths WORST_PATHS_GRADE=1500

# what the plan's first means would reach on that layout: the occupancy limit's two-cycle path,
# then SLVT on the cells of failing paths, round by round (setup at SS only)
grade-whatif:
	mkdir -p $(GRADE_DIR)/whatif
	SIGNOFF_DIR=$(GRADE_DIR)/signoff_start MODE=func CORNER=SS OUTPUT=$(GRADE_DIR)/whatif/func_SS.tsv \
	    SPEF=$(GRADE_DIR)/signoff_start/parasitics/SS.spef ASV_GRADE=1500 \
	    openroad -exit -no_splash -threads 2 scripts/grade_whatif.tcl > $(GRADE_DIR)/whatif/func_SS.log 2>&1 \
	    || { tail -5 $(GRADE_DIR)/whatif/func_SS.log; exit 1; }

# clock spread by sink set, derate and extraction (doc/clocking.rst)
skew-study:
	for spef in flow:$(LAYOUT_DIR)/5_final.spef signoff:$(SIGNOFF_DIR)/parasitics/SS.spef; do \
	    $(LAYOUT_ENV) SKEW_SPEF=$${spef#*:} SKEW_OUT=$(LAYOUT_DIR)/skew_study_$${spef%%:*}.tsv $(LAYOUT) scripts/skew_study.tcl \
	        > $(LAYOUT_DIR)/skew_study_$${spef%%:*}.log 2>&1 || { tail -5 $(LAYOUT_DIR)/skew_study_$${spef%%:*}.log; exit 1; }; \
	done
	python3 scripts/skew_study.py $(LAYOUT_DIR)/skew_study_flow.tsv $(LAYOUT_DIR)/skew_study_signoff.tsv $(SIGNOFF_DIR)/timing/func

cell-mix:
	python3 scripts/cell_mix.py $(LAYOUT_DIR)/5_final.def $(SPARE_OPTION)

# revision B's spares against the spare stage's lists, and the same check on four bad copies
.PHONY: spare-check spare-check-faults
spare-check:
	python3 scripts/spare_check.py $(LAYOUT_DIR)

spare-check-faults:
	python3 scripts/spare_check_faults.py $(REV_DIR)/spare_faults --layout-dir $(LAYOUT_DIR)

x-check:
	python3 scripts/x_check.py --files $(BENCH_FILES) --log $(XCHECK_LOG)

x-check-1500:
	python3 scripts/x_check.py --period-ns 0.6666 --log $(BUILD)/asv_top_1500/xcheck/xcheck.log

# the occupancy limit's two-cycle path at the 1.5 GHz grade, proved on the search and the SER
# (doc/clocking.rst), and the same proof on a mutant copy of the RTL, which must fail it
.PHONY: proof proof-mutant
proof:
	mkdir -p $(BUILD)
	sby -f -d $(BUILD)/proof formal/occupancy_limit.sby > /dev/null || { tail -20 $(BUILD)/proof/logfile.txt; exit 1; }
	grep -E 'summary|DONE' $(BUILD)/proof/logfile.txt
	grep -q '^PASS' $(BUILD)/proof/status

proof-mutant:
	bash formal/occupancy_limit_mutant.sh $(BUILD)/proof_mutant

# the same for the replicas' candidate registers, whose two-cycle family the grade leaves out (doc/clocking.rst)
.PHONY: proof-candidate proof-candidate-mutant
proof-candidate:
	mkdir -p $(BUILD)
	sby -f -d $(BUILD)/proof_candidate formal/candidate.sby > /dev/null || { tail -20 $(BUILD)/proof_candidate/logfile.txt; exit 1; }
	grep -E 'summary|DONE' $(BUILD)/proof_candidate/logfile.txt
	grep -q '^PASS' $(BUILD)/proof_candidate/status

proof-candidate-mutant:
	bash formal/candidate_mutant.sh $(BUILD)/proof_candidate_mutant

# the grade's clock ports each drive one root buffer beside the pin, which the block's do not
clock-ports:
	python3 scripts/clock_ports.py $(LAYOUT_DIR)/5_final.def

# Static drop of each rail on the placed layout before routing (doc/verification.rst). The sign-off's
# drop check needs routed nets; this one takes the grid of the floorplan, the cells of the clock-tree
# stage at the bench workload's register and port activity (an RTL run at the grade's period), and
# each macro at its Liberty power plus the limits' macro power.
DROP_DIR := $(LAYOUT_DIR)/drop
LIMITS_FILE := $(SIGNOFF_CONFIG:.toml=.limits.toml)
# supply of the typical corner, the sign-off's power corner (nominal voltage of the kit's typical Liberty)
DROP_SUPPLY := 0.7
.PHONY: drop-check
drop-check: $(DROP_BEFORE)
	rm -rf $(DROP_DIR)
	mkdir -p $(DROP_DIR)
	$(SIMULATE) -f $(BENCH_FILES) --top asv_tb --seed 1 --timescale 1ns/1ps +test=workload +period_ns=$(CORE_PERIOD_NS) \
	    -vcd $(DROP_DIR)/workload.vcd > $(DROP_DIR)/workload.log 2>&1 || { tail -20 $(DROP_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(DROP_DIR)/workload.log
	python3 scripts/register_activity.py $(DROP_DIR)/workload.vcd $(DROP_DIR)/activity.tsv
	rm -f $(DROP_DIR)/workload.vcd
	python3 scripts/bump_sources.py $(DROP_FLOORPLAN) --vsrc VDD --volts $(DROP_SUPPLY) > $(DROP_DIR)/VDD.vsrc
	python3 scripts/bump_sources.py $(DROP_FLOORPLAN) --vsrc VSS > $(DROP_DIR)/VSS.vsrc
	$(strip $(GRADE_ENV) DROP_DIR=$(DROP_DIR) DROP_STAGE=$(DROP_DATABASE) ACTIVITY=$(DROP_DIR)/activity.tsv) \
	    MACRO_MW="$$(python3 scripts/drop_check.py --limits $(LIMITS_FILE) --macro-mw)" \
	    $(LAYOUT) scripts/drop_check.tcl > $(DROP_DIR)/drop.log 2>&1 || { tail -20 $(DROP_DIR)/drop.log; exit 1; }
	python3 scripts/drop_check.py --limits $(LIMITS_FILE) --supply $(DROP_SUPPLY) --macros 20 $(DROP_DIR)

PROJECT_CHECKS := scan clock-report cell-mix check-floorplan drop-check $(if $(GRADE_ENV),x-check-$(GRADE) clock-ports,x-check) \
                  $(if $(filter B,$(REV)),spare-check)
project-checks: final
	status=0; \
	for target in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# extra options of the whole run, such as -j 8 or --record
SIGNOFF_FLAGS ?= -j 8
signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory -j 4 views-check || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff
