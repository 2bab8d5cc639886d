# Arnica-ASV

Arnica-ASV is the margin-driven adaptation supervisor of a 112G PAM4 receiver lane. It stores ADC captures from the PHY in a ping-pong memory, replays them at 8 samples a core cycle through four replica equalizers (4-tap FFE and one-tap look-ahead DFE) that each cost one candidate setting by its error histograms, and runs a step-halving coordinate search over phase, FFE taps and DFE tap. The winning setting leaves on a 64-bit valid/ready port to the DSP, and software controls the block over AHB-Lite. It is one flat ASAP7 block, `asv_top`, at 1.35 GHz, with 16 two-clock capture macros and 4 trial-log macros in an L-shaped outline.

![routed asv_top](doc/images/layout.png)

The picture is the routed layout of run 008: the capture leg with its eight facing macro pairs at the top left, the four replica regions along the bottom leg from the corner, and the trial-log macros with the search controller, SER estimator and AHB slave at the far end.

## Status

The block is **signed off**. `make signoff`, run in a clean clone of commit ae3d4fe (run 008), rebuilt synthesis, the layout, the GDS and the views and gave SIGNOFF PASS with 28 checks passed, and the project's own checks (scan shift, clock report, cell mix, floorplan check, X check) passed on the same layout. Setup and hold are met in both modes at SS, TT and FF, routing and DRC are clean, LVS passes, equivalence of the routed netlist is proved, coverage is 100% and mutants pass their bars. The RTL is frozen.

Two points stay open. The locked macro power of the IR analysis is added to what the fake macros' Liberty views give, so the analysis carries 9.12 mW a capture macro against the 3 mW of the specification; the drop passes even so. The locked cell limit is written as a ceiling, but the size check reads it as the planned size (signoff/pending, row cells_limit). Figures on paths through the SRAMs, hold buffers and the skew schedule rest on the abstract SRAM views and are estimates.

Figures come from run 008 (commit ae3d4fe) and the project's scripts on the same layout; each run is recorded in runs/.

| target | limit | measured | source |
|---|---|---|---|
| setup slack, both modes, SS/TT/FF | not negative | +24.9 ps (func, SS) | sign-off slack |
| hold slack, both modes, SS/TT/FF | not negative | +5.2 ps (func, FF) | sign-off slack |
| bench pass cycles | at most 1,038 | 1,037 | bench, test=workload |
| bench fill cycles | at most 14 | 13 | bench, test=workload |
| core_clk insertion delay | at most 380 ps at SS | 324.8 ps | scripts/clock_report.py |
| skew among unscheduled sinks | 60 ps | core_clk 11.0, cap_clk 16.9, hclk 4.9 ps | scripts/clock_report.py |
| scheduled offsets | within 15 ps of plan after routing | read +5.5, write +9.1, trial log -2.8 ps | scripts/clock_report.py (doc/clocking.rst) |
| hold buffers | at most 6% of cell area | 1.01% (estimate: abstract SRAM views) | scripts/cell_mix.py |
| SLVT cells | at most 25% | 0% | scripts/cell_mix.py |
| utilization after placement (start 62%) | at most 70% placed | capture leg 63.0%, replica leg 64.7%, L 64.2% | scripts/check_floorplan.py |
| static IR drop | at most 3% per rail | VDD 2.00%, VSS 2.32% | sign-off ir |
| router and DRC markers | none | 0 and 0 | sign-off routing, drc |
| scan chains | 8, shifted through | 8 of 8 pass, 13,401 flops | scripts/scan_shift.py |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| synthesized cells | planned 75,000 | 81,146 | sign-off size |
| placed cells, cell area | about 85,000 | 87,995, 12,915 um2 | sign-off placement |

## RTL freeze

The RTL is frozen as it stands since commit 65e8e9f, whose runs closed coverage and mutants (declared with commit e27eb49). Later RTL changes need a reason from a report, a review or a failing test. The frozen outline, which can join the limits:

| figure | value |
|---|---|
| bounding box | 255 um x 170 um, 43,350 um2 |
| notch (top right, for the DSP) | 151 um x 80 um, 12,080 um2 |
| L area | 31,270 um2 |
| capture leg | x 0 to 104 um, y 90 to 170 um |
| replica leg | x 0 to 255 um, y 0 to 90 um |

## Building

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, KLayout and Python 3, and the four team tools that tools/README.rst names. `build/` should be a link to a folder under /var/cache.

| command | what it does |
|---|---|
| `make test` | the checks that CI runs (.ci/run): cases against the model, the function sign-off with coverage and mutants, the flow at full size through detailed routing and the final stage, the early sign-off on the placed DEF (unconstrained endpoints, constraints that match nothing, exceptions), the floorplan check, the router's marker count, the placement, macro, grid, routing and slack checks of the sign-off on the routed design, and the equivalence of the routed netlist with the RTL |
| `make cases` | rebuilds tests/cases from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, each stage redone only when its inputs' content changes |
| `make views` | the hand-off views (doc/integration.rst) |
| `make signoff` | the whole flow, the views, the whole sign-off and the project's own checks (scan shift, clock report, cell mix, floorplan check, four-state X check); about an hour from a clean checkout with THREADS=8, and SIGNOFF_FLAGS passes options such as `--record` to the sign-off |

## Documents

- doc/spec.rst, the specification, and doc/interface.rst, the ports and registers
- doc/floorplan.rst and doc/clocking.rst, with the skew schedule and its reasons
- doc/integration.rst, the hand-off views and the pin order for the DSP owner
- doc/design_review.rst, the review findings and their tests
- doc/verification.rst, the model, the generator and the bench runs
- runs/runs.rst, the table of runs
- signoff/pending, what is still open
