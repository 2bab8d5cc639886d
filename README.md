# Arnica-ASV

Arnica-ASV is the margin-driven adaptation supervisor of a 112G PAM4 receiver lane. It stores ADC captures from the PHY in a ping-pong memory, replays them at 8 samples a core cycle through four replica equalizers (4-tap FFE and one-tap look-ahead DFE) that each cost one candidate setting by its error histograms, and runs a step-halving coordinate search over phase, FFE taps and DFE tap. The winning setting leaves on a 64-bit valid/ready port to the DSP, and software controls the block over AHB-Lite. It is one flat ASAP7 block, `asv_top`, at 1.35 GHz, with 16 two-clock capture macros and 4 trial-log macros in an L-shaped outline.

![routed asv_top](doc/images/layout.png)

The picture is the routed layout of runs 008 and 009, which are the same layout: the capture leg with its eight facing macro pairs at the top left, the four replica regions along the bottom leg from the corner, and the trial-log macros with the search controller, SER estimator and AHB slave at the far end.

## Status

Release 1.5 mends the result crossing in the two configurations that are handed over as current, revision B of the 1.35 GHz block (`asv_top_b`) and the 1.5 GHz grade (`asv_top_1500`). The core now keeps a run's results through a core reset and writes them before run falls, and the AHB side copies them only for a run that ended by itself, so a core reset just after a run's end reads either as that run's own result or as RESULT 6 with every result register unchanged (doc/spec.rst, section Crossings). Both configurations were laid out again from synthesis (run 028) and passed their record sign-offs (run 029). Release 1.5 is **signed off**: commit 5ac08d1. In clean clones of it beside the locked limits with an empty HOME, `make signoff GRADE=1500` and `make signoff REV=B`, each with `SIGNOFF_FLAGS="-j 12 --release"`, built both configurations from synthesis, with routed DEFs equal to the record runs' (8493f38c…, a71c88be…), and gave SIGNOFF PASS asv_top_1500 and SIGNOFF PASS asv_top_b with nothing open (run 030, 30 passed each, the lock, rebuilt and record checks among them). The project's checks and the views read-back passed on the same builds.

| configuration | RTL and bench | layout | release |
|---|---|---|---|
| `asv_top_b`, revision B of the 1.35 GHz block | mended | laid out again (run 028) | 1.5, commit 5ac08d1 (run 030) |
| `asv_top_1500`, the 1.5 GHz grade with release 1.2's function | mended | laid out again (run 028) | 1.5, commit 5ac08d1 (run 030) |
| `asv_top`, the 1.35 GHz block of release 1.2 | mended, bench passes (run 027) | not laid out again: release 1.2's layout (commit 520b43d) predates the mend | superseded by revision B |
| `asv_top_eco1`, the phase-wrap ECO of release 1.3 | mended, bench passes (run 027) | not laid out again: the ECO's round on release 1.2's routed database runs at commit 0897525 | superseded by revision B |

Release 1.4 (commit e872b8b, run 026) signed off revision B before the mend, release 1.3 (commit 9336f7e, run 022) the phase-wrap ECO `asv_top_eco1` on the block's routed database, and release 1.2 (commit 520b43d, runs 016 and 018) the 1.35 GHz block `asv_top` and the 1.5 GHz grade, each in a clean clone beside the locked limits with SIGNOFF PASS and nothing open. The RTL in rtl/ is frozen and locked except `asv_search.sv`, `asv_search_pass.sv`, `asv_ahb_regs.sv` and `asv_top.sv`, which the lock released for the mend. The ECO and revision B change the RTL only through eco/rtl.patch, the outline is a locked goal, and signoff/pending is empty: the locked rows for the three benches that the mend touches were dropped, since every bench passes (run 027).

Release 1.1 (run 010) keeps the RTL and the routed layout of release 1.0 and repairs the hand-off: the flow's parasitics equal the sign-off's extraction, and timing models of both modes at SS and FF hold the block's port timing. In release 1.0 (run 009), `make signoff` with `--record` and with `--release` gave SIGNOFF PASS with nothing open. In every release setup and hold are met in both modes at SS, TT and FF, routing and DRC are clean, LVS passes, equivalence of the routed netlist is proved and mutants pass their bars.

Open: nothing of the release bars. What stays open or weak against the project's own targets is listed in the sections Release 1.5 to 1.1: chiefly that one branch of the mend (RESULT 6 for a run whose end the AHB side sees before the core reset) is out of the bench's reach, that revision B's spare coverage is uneven (up to 41.6 um from a spare at the top of the capture leg), that no metal-only change has been made yet, and that the 1.5 GHz grade keeps release 1.2's function.

The figures of the next table are the 1.35 GHz block's of release 1.2. They come from run 009 (commits 64ff3dc and 8860f8d) and the project's scripts on the same layout, which repeats run 008's synthesized netlist and routed DEF byte for byte. Runs 010, 013 (commit f9249ea) and 016 (commit 520b43d, release 1.2) rebuilt the same DEF again, and the sign-offs of runs 013 and 016 gave the same figures. The figures of release 1.5's configurations are in its section. Each run is recorded in runs/.

| target | limit | measured | source |
|---|---|---|---|
| setup slack, both modes, SS/TT/FF | not negative | +24.9 ps (func, SS) | sign-off slack |
| hold slack, both modes, SS/TT/FF | not negative | +5.2 ps (func, FF) | sign-off slack |
| bench pass cycles | at most 1,038 | 1,037 | bench, test=workload |
| bench fill cycles | at most 14 | 13 | bench, test=workload |
| core_clk insertion delay | at most 380 ps at SS | 324.8 ps (mean of early and late), 347.5 ps (late with derate) | scripts/clock_report.py |
| skew among unscheduled sinks | 60 ps | core_clk 11.0, cap_clk 16.9, hclk 4.9 ps | scripts/clock_report.py |
| scheduled latency | within 15 ps of plan after routing | capture read 244.3 ps for 238.9 planned, capture write 148.2 for 139.0, trial log 256.0 for 258.9 | scripts/clock_report.py (doc/clocking.rst) |
| hold buffers | at most 6% of cell area | 1.01%, 1,678 buffers, 29 of them before capture write pins (estimate: abstract SRAM views) | scripts/cell_mix.py |
| SLVT cells | at most 25% | 0% | scripts/cell_mix.py |
| utilization after placement (start 62%) | at most 70% placed | capture leg 63.0%, replica leg 64.7%, L 64.2% | scripts/check_floorplan.py |
| static IR drop | at most 3% per rail | VDD 2.00%, VSS 2.32% | sign-off ir |
| router and DRC markers | none | 0 and 0 | sign-off routing, drc |
| scan chains | 8, shifted through | 8 of 8 pass, 13,401 flops | scripts/scan_shift.py |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| synthesized cells | planned 75,000 | 81,146 | sign-off size |
| placed cells, cell area | about 85,000 | 87,995, 12,915 um2 | sign-off placement |
| die area (frozen outline) | at most 43,350 um2 | 43,350 um2 | sign-off goals |

## RTL freeze

The RTL is frozen as it stands since commit 65e8e9f, whose runs closed coverage and mutants (declared with commit e27eb49). Later RTL changes need a reason from a report, a review or a failing test. Release 1.5's mend of the result crossing changed `asv_search.sv`, `asv_search_pass.sv` and `asv_ahb_regs.sv`, which the lock released for it, on the failing tests of run 027. The outline is frozen with it, and its die area is a goal of the locked limits:

| figure | value |
|---|---|
| bounding box | 255 um x 170 um, 43,350 um2 |
| notch (top right, for the DSP) | 151 um x 80 um, 12,080 um2 |
| L area | 31,270 um2 |
| capture leg | x 0 to 104 um, y 90 to 170 um |
| replica leg | x 0 to 255 um, y 0 to 90 um |

## Release 1.5

Release 1.5 mends the result crossing between the core and the AHB slave in revision B (`asv_top_b`) and in the 1.5 GHz grade (`asv_top_1500`), and lays both out again from synthesis with their unchanged flows. Everything else of releases 1.2 and 1.4 stands: function, register map, pins, outline, floorplan, spare grid, constraints and views' kinds.

- The mend (rtl/asv_search.sv, rtl/asv_search_pass.sv, rtl/asv_ahb_regs.sv). The core no longer clears its result code or pass figures on a core reset. It sets the code to 0 and clears the pass figures when a run starts, writes the ending's code before run falls, and a pass that runs on after a stop no longer writes its figures. The AHB side copies the results once the synchronized run level has fallen, and only when the code is nonzero, which marks a run that ended by itself. A run that the core reset ended reads RESULT 6 with the registers unchanged, whichever level the AHB side sees first. PASS_CYCLES is copied only when a pass ran, so a run stopped before its first pass keeps the last pass's. The crossing entry in signoff/asv_block.toml and the constraints' hold comment say what the RTL now does, and eco/rtl.patch is rebased with its changed lines as before.
- The check: the search's assertion `results_held` holds the copied values (code, setting, cost, pass figures, no log write or restart) from the fall of run until the next start, after any run that ended by itself. The bench cannot reach inside the block, so the assertion stands in the RTL, where every bench run checks it. Synthesis drops it (the netlist is byte for byte the same), and the occupancy proof cuts it, since its first step is free.
- The tests (tb/asv_tb.sv, at the end of the core_reset run, so the run counts stay at 10 and 12) place a core reset at each core cycle of the 12 ns after four run endings (setting word taken, ABORT, capture reset, settings timeout) on two cases, each read as the run's own results or as RESULT 6 with every register as before, and PASS_CYCLES kept through a core reset while idle and an abort before the first pass. On the unmended RTL (commit 0897525) core_reset fails with 28 positions reading RESULT 0 and PASS_CYCLES 0 at 666.6 ps (24 at 740.7 ps), and the assertion copied into that RTL fails core_reset and resets. On the mended RTL every configuration's bench passes (run 027).
- Layouts and sign-off: both configurations were laid out again at the first attempt (run 028), passed every project check, and passed their record sign-offs (run 029, SIGNOFF PASS, 29 passed each).
- Build and CI: the block's release 1.2 layout and the ECO's round on it are no longer built in CI, since revision B supersedes them. The ECO's round (flow/wrap_eco.tcl, flow/wrap_repair.tcl, scripts/eco_picture.tcl) stays in the tree outside the build and runs at commit 0897525 (`make ECO=1 wrap-round`). The ECO's sources and the patched RTL's synthesis stay, since revision B reads them, and CI runs the function checks of all four configurations. A local run of .ci/run in a fresh clone of commit 12810d6 with an empty HOME passed 33 checks in 2,827 s (47 minutes, beside revision B's record run) and rebuilt both routed DEFs of run 028 byte for byte. The commits after it, up to the signed-off 5ac08d1, change documents, records and runs/signoff.csv only.

![revision B of release 1.5, spares marked](doc/images/layout_b_spares.png)

The picture is revision B's routed layout of release 1.5 (run 028) with the routing layers off and the spares marked, the flops in yellow. The routed layouts are doc/images/layout_b.png and doc/images/layout_1500.png.

| figure | grade, release 1.2 | run | grade, release 1.5 | run | revision B, release 1.4 | run | revision B, release 1.5 | run |
|---|---|---|---|---|---|---|---|---|
| setup slack, func SS | +26.2 ps | 018 | +32.3 ps | 029 | +26.2 ps | 025 | +28.6 ps | 029 |
| hold slack, func FF | +4.2 ps | 018 | +9.8 ps | 029 | +5.8 ps | 025 | +9.1 ps | 029 |
| power at TT, of which leakage | 231.9 mW, 2.70 mW | 018 | 232.0 mW, 2.71 mW | 029 | 211.6 mW, 2.63 mW | 025 | 211.5 mW, 2.62 mW | 029 |
| synthesized cells | 85,941 | 018 | 86,328 | 029 | 81,125 | 025 | 81,182 | 029 |
| placed cells, cell area | 93,622, 13,518 um2 | 018 | 94,400, 13,579 um2 | 029 | 91,406, 13,169 um2 | 024 | 91,492, 13,197 um2 | 029 |
| SLVT cells | 6.15% | 018 | 7.17% (6,773) | 028 | 0% | 024 | 0% | 028 |
| hold buffers, share of cell area | 1.04% | 018 | 1.37% | 028 | 1.05% | 024 | 1.07% | 028 |
| utilization of the L after placement | 66.1% | 015 | 66.1% | 028 | 65.1% | 024 | 65.1% | 028 |
| static drop VDD, VSS (sign-off) | 2.18%, 2.53% | 015 | 2.17%, 2.53% | 029 | 2.00%, 2.32% | 025 | 2.01%, 2.32% | 029 |
| static drop before routing | 2.11%, 2.54% | 017 | 2.11%, 2.53% | 028 | 1.95%, 2.33% | 025 | 1.94%, 2.33% | 028 |
| core_clk latest late arrival at SS, unscheduled skew | 321.9 ps, 14.4 ps | 015 | 322.8 ps, 12.9 ps | 028 | 356.0 ps, 20.7 ps | 024 | 350.7 ps, 20.8 ps | 028 |
| scheduled groups at SS, error against plan | +9.9, -4.9, -0.9 ps | 015 | +9.1, -5.0, +0.1 ps | 028 | -1.0, +6.0, +0.4 ps | 024 | +0.9, +3.1, +1.9 ps | 028 |
| spare groups, largest distance to a spare (L, control) | | | | | 205, 41.5 and 24.0 um | 024 | 205, 41.6 and 24.0 um | 028 |
| router and DRC markers | 0, 0 | 018 | 0, 0 | 029 | 0, 0 | 025 | 0, 0 | 029 |
| coverage, lines and branches | 100%, 100% | 018 | 100%, 99.7% | 029 | 100%, 100% | 023 | 100%, 99.7% | 029 |
| mutants | 27/30, 19/20 | 018 | 27/30, 19/20 | 029 | 27/30, 19/20 | 023 | 27/30, 19/20 | 029 |

Signed off: commit 5ac08d1 (run 030). In a clean clone of it beside the locked limits, with an empty HOME, `make signoff GRADE=1500 SIGNOFF_FLAGS="-j 12 --release"` (75 minutes, the flow at eight threads as always) built the grade from synthesis (netlist 06baaa72…, routed DEF 8493f38c…, both equal to the record run's) and gave SIGNOFF PASS asv_top_1500 with nothing open (30 passed). In a second clean clone, `make signoff REV=B SIGNOFF_FLAGS="-j 12 --release"` (74 minutes) built the ECO's patched sources and revision B's testbench, the patched RTL's synthesis (7e0b538c…) and revision B's layout (routed DEF a71c88be…, equal to the record run's) and gave SIGNOFF PASS asv_top_b with nothing open (30 passed). The project's checks, the spare check among them, and the views read-back passed on both builds (0 missed, largest model slack above the block's +1.03 ps on hold).

Open or weak:

- Branch coverage is 339 of 340 (342 of 343 in revision B's patched RTL). The branch left is RESULT 6 for a run whose end the AHB side sees before the core reset: the core's reset level rises one core edge before run falls and both pass the same synchronizer, so only unequal wire delays or metastability on the block as built reverse the order. The arm is kept and not excluded.
- A register that takes a mix of old and new bits on the edge at which a value changes cannot show in the two-state simulation. The mend removes every such edge between run's fall and the copy, which the assertion checks, but the sample itself is argued, not simulated.
- The settings timeout's sweep is placed from the cycle in which the bench sees the setting word, since the bench cannot see the core's request.
- Releases 1.2 and 1.3 of the 1.35 GHz block (`asv_top`, `asv_top_eco1`) keep their signed-off layouts, which predate the mend. Their configurations read the mended RTL and their benches pass, but they were not laid out or signed off again.
- The figures of doc/integration.rst's tables for the grade and revision B are those of the layouts they name (runs 014 and 024); release 1.5's views are read back in the release runs, whose results are given beside those tables.
- The grade needed 1,015 more SLVT cells than in release 1.2 and its hold buffers rose from 1.04% to 1.37% of cell area, both far inside their limits, with a fresh placement of an almost equal netlist.
- Release 1.4's open points on revision B stand: uneven spare coverage, the strip of spare groups beside the AHB pins, only four spare flops on cap_clk, no metal-only change yet, and power and drop as estimates.

## Release 1.4

Release 1.4 is revision B of the 1.35 GHz block, configuration `asv_top_b` (signoff/asv_top_b.toml, the block's limits locked under the revision's name), built by `make REV=B` in build/asv_top_b. It has release 1.3's function and register map, and is laid out again from synthesis with groups of spare cells over the standard-cell rows, so that the next functional change can be made in the metal layers alone. The released block, grade and ECO stay as they are.

- Sources: the ECO's patched copy of the frozen RTL (rtl/ with eco/rtl.patch, no second copy) and its synthesis, which is also the ECO's equivalence reference. The testbench is tb/ with eco/tb.patch and revision B's own revision_b/tb.patch, which adds a capture reset in a wrapped step, hresetn in mid-search with WRAP set and eight random reset rounds with WRAP set; each new case fails on a fault copy written for it (run 023, `make revision-faults`).
- The spare stage, `flow/spares.tcl`, runs inside placement after global placement and before the chains are stitched, for revision B only. It places groups of 15 LVT cells (a scan flop, two NAND2, two NOR2, two inverters, AOI22, OAI22, XOR2, two x2 buffers, a hold delay cell, tie-low and tie-high) on a 14 um grid over the L and a 7 um grid over the far end, away from the congested regions of release 1.2's global route (`make congestion-map`), ties every input to its own group's ties, fixes the spares and holds the combinational ones from repair, and hangs each spare flop on the ungated net of its neighbourhood's clock before the trees (doc/floorplan.rst, section Spare groups).
- The block's flow then runs unchanged, and the grade's scripted ECO stage on the routed database (`flow/eco.tcl`, margins in flow/revision_b.tcl) closed a hold miss of 0.81 ps at FF that detailed routing left on `scan_in[7]` (run 024).
- The spare check (`make REV=B spare-check`) holds the spares to the stage's list at the end and measures their coverage; it fails on each of five bad copies (`make REV=B spare-check-faults`).
- Views in views/asv_top_b: the abstract (release 1.2's size and pins, new obstructions in the notch bands), the written constraints (byte-identical to release 1.2's), the four timing models and the spare list as placed (doc/integration.rst, section Revision B).

![revision B, spares marked](doc/images/layout_b_spares.png)

The picture is revision B's routed layout (run 024) with the routing layers off and the spares marked, the flops in yellow. The control region closer is doc/images/layout_b_control.png, the routed layout doc/images/layout_b.png and the congestion map at global route doc/images/congestion_b.png.

| figure | release 1.2 block | run | release 1.3 ECO | run | revision B | run |
|---|---|---|---|---|---|---|
| setup slack, func SS | +24.9 ps | 016 | +24.8 ps | 021 | +26.2 ps | 025 |
| hold slack, func FF | +5.2 ps | 016 | +5.2 ps | 021 | +5.8 ps | 025 |
| power at TT, of which leakage | 211.28 mW, 2.62 mW | 016 | 211.29 mW, 2.62 mW | 021 | 211.64 mW, 2.63 mW | 025 |
| synthesized cells | 81,146 | 016 | 81,125 (patched RTL) | 021 | 81,125 (patched RTL) | 025 |
| placed cells, cell area | 87,995, 12,915 um2 | 016 | 88,042, 12,920 um2 | 021 | 91,406, 13,169 um2 | 024 |
| spare groups, cells, share of cell area | none | | none | | 205, 3,075, 263.0 um2 (2.00%) | 024 |
| leg utilization after placement (L, capture, replica) | 64.2%, 63.0%, 64.7% | 016 | as release 1.2 (placement frozen) | 020 | 65.1%, 63.5%, 65.7% | 024 |
| hold buffers | 1,678, 1.01% | 016 | 1,678, 1.01% | 020 | 1,727, 1.05% (spares apart) | 024 |
| SLVT cells | 0% | 016 | 0% | 020 | 0% | 024 |
| static drop VDD, VSS (sign-off) | 2.00%, 2.32% | 016 | 2.00%, 2.32% | 021 | 2.00%, 2.32% | 025 |
| static drop, project check | 1.94%, 2.33% | 017 | 1.94%, 2.33% | 020 | 1.95%, 2.33% (clock-tree stage) | 025 |
| core_clk insertion at SS, latest late with derate | 345.1 ps | 020 | 345.1 ps | 020 | 356.0 ps | 024 |
| unscheduled skew at SS (core_clk, cap_clk, hclk) | 12.2, 16.5, 4.8 ps | 020 | 12.2, 16.5, 5.0 ps | 020 | 20.7, 12.5, 5.0 ps | 024 |
| mean arrival of the unscheduled sinks at SS (core_clk, cap_clk, hclk) | 316.7, 215.2, 121.1 ps | 020 | 316.7, 215.2, 122.0 ps | 020 | 326.4, 216.8, 121.7 ps | 024 |
| scheduled groups at SS, error against plan (capture read, capture write, trial log) | +6.3, +10.2, -1.1 ps | 020 | +6.3, +10.2, -0.8 ps | 020 | -1.0, +6.0, +0.4 ps | 024 |
| scan chain lengths | 2071 ×5, 2066, 539, 441 | 016 | chains 3 and 7 one longer | 020 | 2102 ×5, 2097, 543, 458 | 024 |
| router and DRC markers | 0, 0 | 016 | 0, 0 | 021 | 0, 0 | 025 |
| coverage, mutants | 100%/100%, 27/30 and 19/20 | 016 | 100%/100%, 27/30 and 19/20 | 021 | 100%/100%, 27/30 and 19/20 | 023 |
| largest distance to a spare of each kind (L, control region) | | | | | 41.5 um, 24.0 um (bounds 47.7, 30.4) | 024 |

The release 1.2 and ECO columns come from the runs named; the ECO keeps release 1.2's placement and clock tree. Revision B's clock figures are the clock report of its final layout (`make REV=B clock-report`), which counts the spare flops among the unscheduled sinks.

Signed off: commit e872b8b. In a clean clone of it beside the locked limits, with an empty HOME, `make signoff REV=B SIGNOFF_FLAGS="-j 12 --release"` (the flow at eight threads as always) built the ECO's patched sources and revision B's testbench, the patched RTL's synthesis (492db9a7…, as in release 1.3), revision B's layout, whose routed DEF equals the record run's (fab008fe…), and its views, and gave SIGNOFF PASS asv_top_b with nothing open (run 026, 30 passed: lock, rebuilt and record among them; frozen, antenna, levels and faults not applicable). The project's checks, the spare check among them, and `make REV=B views-check` passed on the same build. A first release run on commit b99e32f failed nine checks, because `make signoff REV=B` did not build revision B's testbench in a clean build; commit e872b8b builds it with the synthesis and changes nothing else. The record run 025 (`--record`, SIGNOFF PASS, 29 passed) was on the same layout.

What changed and why:

- The spare stage's count follows its grid, not the row area: points over macros and channels too narrow for a group get a group in the nearest row with room unless one already stands as close, which gives 205 groups (2.00% of cell area) where the plan estimated about 140 (1.4%). Both legs stay below the 70% placed limit (doc/floorplan.rst, section Spare groups).
- The grid avoids the congested regions of release 1.2's global route, taken by a threshold of at most two free tracks, since neither router left overflow there to take them from (run 024).
- Hold after detailed routing was 0.81 ps short on one scan input, so revision B runs the grade's scripted ECO stage on the routed database, which padded 376 ends with every placed cell and every spare held (run 024).
- The grade's ECO stage now takes the router's own repair option from tools/repair_hook.tcl, as the phase-wrap ECO's repair does, and CI rebuilt the grade's routed DEF byte for byte (d05e05bb…).
- CI runs revision B's function checks, its flow through detailed routing and the ECO stage after the grade's flow, its early run, routed checks, spare check with its five bad copies and equivalence. A local run of .ci/run in a fresh clone of commit 6f90e3d with an empty HOME passed 50 checks in 87 minutes (5,198 s, 9.1 GB at most), against about 65 expected; it shared the machine with revision B's record sign-off and views for most of that time. It rebuilt the block's, the grade's and the ECO's routed DEFs byte for byte (4f652a22…, d05e05bb…, d4d800bd…) and revision B's as in the working build (fab008fe…). The commits after it change no stage input of those three flows: the Makefile's later change adds a step to `make views` for revision B alone.

Open or weak:

- Spare coverage is uneven. Half of the cells lie within 5.3 um of every kind of spare over the L and 2.9 um over the control region, but the largest distances are 41.5 um at the top of the capture leg and 24.0 um in the channel between the trial-log columns, because the 7 um channels between facing macros leave 4.62 um of row between their taps, less than a group's 4.75 um, and their nearest rows with room lie beyond the macros or the congested regions. The check's bound (47.7 and 30.4 um) is derived from the grid and holds, but it is far above the plan's "about 10 um". Groups split over two rows would reach the channels; that was not tried.
- Eight spare groups stand in a strip beside the AHB pins (x 246 to 255, y 42 to 66) that revision B's own global route shows with its vertical tracks full, which release 1.2's map did not (run 024).
- core_clk's insertion delay is 356.0 ps late at SS, 10.9 ps above release 1.2's and 24.0 ps inside the limit, and its unscheduled skew 20.7 ps against 12.2. A trial without the spare stage showed that the fresh placement, not the spares, accounts for most of it (doc/clocking.rst, section Revision B).
- The spare flops of the capture leg mostly took core_clk (the read side outnumbers the capture writers within 10 um), so only four spare flops are on cap_clk.
- The 1.5 GHz grade keeps release 1.2's function. The ECO's own testbench still lacks the new cases; they run on the same patched RTL in revision B, and the ECO's routed netlist is proved equivalent to that RTL's synthesis, but they were never simulated on the ECO's netlist.
- No metal-only change has been made yet; it is planned for the next release with the sign-off's frozen check keeping the base layers.
- As before, power and drop are estimates (typical-only SRAM views, the limits' macro power added to the Liberty power).

## Release 1.3

Release 1.3 adds a wrap option to the phase axis of the 1.35 GHz block, for PHYs whose 64 phase codes span one unit interval: with AXIS 0 bit 31 (WRAP) set, the phase candidates are taken modulo 64, the phase axis's min and max are neither used nor checked, and at S = 32 only c - S is costed. ID reads version 2. With WRAP clear the block behaves as release 1.2 (doc/spec.rst, section Phase wrap; doc/interface.rst). The change is a functional ECO on the block's routed database, configuration `asv_top_eco1` (signoff/asv_top_eco1.toml, the block's limits locked under the ECO's name), built by `make ECO=1` in build/asv_top_eco1 up to commit 0897525:

- The frozen RTL and testbench stay in rtl/ and tb/ as at release 1.2. eco/rtl.patch and eco/tb.patch are applied to a copy (`make wrap-source`), and the patched RTL is synthesized as the equivalence reference (`make wrap-synth`).
- `flow/wrap_eco.tcl` patches the block's routed database at the nets where the function differs: two scan flops (WRAP on hclk, its copy in the core at START), each on a register leaf of its own clock and in a chain of its own domain, and 45 gates in free sites beside their fan-in, with every start cell locked. `flow/wrap_repair.tcl` repairs on the patched layout's extraction with the block's cells untouchable, then by threshold flavour only, and pads hold only where it is missed. No register's cone was copied from the new synthesis (run 020).
- The views are in views/asv_top_eco1. The abstract and the written constraints are byte-identical to release 1.2's; the netlist and the four timing models changed (doc/integration.rst, section Release 1.3).

![the ECO's region, added cells marked](doc/images/eco1_region.png)

The picture is the region of the change on the ECO's layout (run 020), with the routing layers off: the 47 added cells are marked, between the trial-log macros (search controller) and at the far end of the long leg (AHB slave). The whole block is in doc/images/layout_eco1.png.

| figure | release 1.2 block | run | release 1.3 ECO | run |
|---|---|---|---|---|
| setup slack, func SS | +24.9 ps | 016 | +24.8 ps | 021 |
| hold slack, func FF | +5.2 ps | 016 | +5.2 ps | 021 |
| power at TT, of which leakage | 211.28 mW, 2.62 mW | 016 | 211.29 mW, 2.62 mW | 021 |
| placed cells, cell area | 87,995, 12,915 um2 | 016 | 88,042, 12,920 um2 | 021 |
| cells added, removed, resized, moved | | | 47, 0, 0, 0 (goals 94, 0, 45, 0) | 021 |
| nets rerouted | | | 119 (goal 238) | 021 |
| hold buffers | 1,678, 1.01% of cell area | 016 | 1,678, 1.01% | 020 |
| SLVT cells | 0% | 016 | 0% | 020 |
| static drop VDD, VSS (sign-off) | 2.00%, 2.32% | 016 | 2.00%, 2.32% | 021 |
| static drop, project check | 1.94%, 2.33% (before routing) | 017 | 1.94%, 2.33% (repaired ECO stage) | 020 |
| router and DRC markers | 0, 0 | 016 | 0, 0 | 021 |
| coverage, mutants | 100%/100%, 27/30 and 19/20 | 016 | 100%/100%, 27/30 and 19/20 | 019, 021 |
| core_clk insertion, late with derate at SS | 345.1 ps | 020 | 345.1 ps | 020 |
| mean clock arrival of the unscheduled sinks at SS (core_clk, cap_clk, hclk) | 316.7, 215.2, 121.1 ps | 020 | 316.7, 215.2, 122.0 ps | 020 |
| scheduled groups at SS, achieved for planned (capture read, capture write, trial log) | 243.1/236.7, 145.3/135.2, 255.6/256.7 ps | 020 | 243.1/236.7, 145.3/135.2, 256.0/256.7 ps | 020 |

The release 1.2 column's clock figures are `make clock-report` on release 1.2's routed DEF in the same session as run 020, with the present script; the README's first table keeps run 009's.

Signed off: commit 9336f7e. In a clean clone of it beside the locked limits, with an empty HOME, `make signoff ECO=1 SIGNOFF_FLAGS="-j 8 --release"` took 92 minutes (run 022): it built the block's base from its synthesis, whose netlist and routed DEF equal release 1.2's by SHA-256 (66edbf3d…, 4f652a22…), made the ECO on it, whose routed DEF equals the record run's (d4d800bd…), and gave SIGNOFF PASS asv_top_eco1 with nothing open (31 passed; antenna, levels and faults not applicable). The project's checks and `make ECO=1 views-check` passed on the same build (largest model slack above the block's +0.96 ps). The record run 021 (`--record`) passed the same layout in the working checkout. The block's and the grade's configurations changed no input, so their release 1.2 runs 016 and 018 stand for them.

What changed and why:

- The patch is made where the function differs, not by copying the changed registers' cones from the new synthesis, which would have replaced hundreds of placed cells; the RTL patch states the function at the same points, so equivalence compares every register's next state (run 020). The first round missed setup by 96.2 ps from the new core flop's weak drive, which the repair stage closed by resizing three of the patch's own cells.
- Hold is padded only where it is missed. Padding to a margin added 606 or 65 buffers to the block's own ends, which met hold, and rerouted 1,222 or 140 nets (tools/README.rst).
- The patch never gates a scan input: a first layout broke core_clk chain 3 through a hold buffer on a scan link, which the scan shift check and the floorplan check caught (run 020).
- CI runs the ECO's function checks, and its round from the block's routed database beside the grade's flow, then its early run, routed checks with the frozen check, and equivalence. A local run of .ci/run in a fresh clone of commit 787ec4a with an empty HOME passed 37 checks in 50 minutes (2,978 s, 9.1 GB at most), against about 60 planned; the ECO's round, repair and final stage took 18 minutes of it beside the grade's flow. It rebuilt the block's and the grade's routed DEFs byte for byte (4f652a22…, d05e05bb…) and the ECO's as in run 022 (d4d800bd…).

Open or weak:

- Neither layout carries spare cells, so this change adds cells on all layers. A metal-only change would need spare cells in a base release first.
- The 1.5 GHz grade keeps release 1.2's function: it has no WRAP and its ID reads version 1.
- The patch stage has no scripted fallback. Where a cell feeds both a changed and a kept function and is not a buffer or inverter, the round stops; the fallback of copying the changed registers' cones from the new synthesis would then have to be written.
- The ECO's testbench does not hold a capture reset, hresetn in mid-search or the random reset run with WRAP set (doc/verification.rst, section Phase-wrap ECO).
- The grade's ECO stage (`flow/eco.tcl`, release 1.2) passes the router's own option `-skip_cell_moves` to `repair_timing`, outside tools/. It was left as it is, since the grade's inputs are signed off; the phase-wrap ECO takes such options from tools/repair_hook.tcl.
- As in release 1.2, power and drop are estimates (typical-only SRAM views, the limits' macro power added to the Liberty power), and the sign-off's RTL comparison leaves 2,114 DFE compare points to random runs, which the equivalence job proves.

## Release 1.2

Release 1.2 adds the 1.5 GHz grade `asv_top_1500` beside the 1.35 GHz block: the same RTL, macros, outline, pins, grid, modes, cap_clk, hclk and scan shift, with core_clk at 666.6 ps. The grade has its own constraints (`ASV_GRADE=1500`), configuration (signoff/asv_top_1500.toml with its locked limits), flow settings (`flow/grade_1500.tcl`, `make GRADE=1500`), build folder (build/asv_top_1500), views (views/asv_top_1500) and records.

Signed off: commit 520b43d. `make signoff SIGNOFF_FLAGS="-j 8 --release"` (run 016) and `make signoff GRADE=1500 SIGNOFF_FLAGS="-j 8 --release"` (run 018), each in a clean clone beside the locked limits with an empty HOME, gave SIGNOFF PASS with nothing open (30 passed each, lock and record checks included), and the project's checks and `make views-check` passed on the same builds (block: largest model slack above the block's +0.96 ps; grade: +0.62 ps). The block's synthesized netlist and routed DEF did not change: their SHA-256 are 66edbf3d… and 4f652a22…, equal to release 1.1's. The grade's are b1baa56f… and d05e05bb…, equal to its record run 015's. Later commits add the drop check before routing (run 017) and documents; they change no sign-off input.

![routed asv_top_1500](doc/images/layout_1500.png)

The picture is the grade's routed layout (runs 014 and 015): the floorplan, macros and regions of the block, with the clock roots beside the core_clk pin at the bottom edge and the cap_clk pin at the notch.

| figure | 1.35 GHz block | run | 1.5 GHz grade | run |
|---|---|---|---|---|
| core_clk period | 740.7 ps | | 666.6 ps | |
| replay pass, 1,037 cycles | 768.1 ns | bench, run 013 | 691.3 ns | bench, run 015 |
| setup slack, func SS | +24.9 ps | 016 | +26.2 ps | 018 |
| hold slack, func FF | +5.2 ps | 016 | +4.2 ps | 018 |
| power at TT, of which leakage | 211.3 mW, 2.62 mW | 016 | 231.9 mW, 2.70 mW | 018 |
| SLVT cells | 0% | 016 | 6.15% (5,758) | 018 |
| synthesized, placed cells | 81,146, 87,995 | 016 | 85,941, 93,622 | 018 |
| cell area | 12,915 um2 | 016 | 13,518 um2 | 018 |
| die area | 43,350 um2 | 016 | 43,350 um2 | 018 |
| static drop VDD, VSS | 2.00%, 2.32% | 009 | 2.18%, 2.53% | 015 |
| static drop before routing, VDD, VSS | 1.94%, 2.33% | 017 | 2.11%, 2.54% | 017 |
| hold buffers | 1.01% of cell area | 016 | 1.04% | 018 |
| core_clk insertion, late with derate at SS | 347.5 ps | 009 | 321.9 ps | 015 |

Power and drop are estimates, since the SRAM views are typical only and the sign-off adds the limits' macro power to the macros' Liberty power.

What changed and why:

- Constraints at their cause: the occupancy limit's two-cycle path, at the grade only, with the proof that `make proof` runs in CI (SBY, k-induction) and a mutant copy of the RTL on which the proof must fail (`make proof-mutant`). The candidate registers' two-cycle family was measured (784 SLVT cells and 1.7% of leakage in the what-if) and left out (doc/clocking.rst, section Plan of means).
- The clock: each clock port drives one root buffer beside its pin, and cap_clk's tree sits behind a sized delay buffer that keeps the capture write group's offset. The clock cost of run 012's failing paths was tabled by class (`make clock-paths`). The replica classes lose 6 to 15 ps after the common-path credit, and the tree variants that were tried gained nothing.
- Repair with SLVT allowed after the tree and at global route, and a scripted ECO stage (`flow/eco.tcl`) on the routed design's own extraction, which closes hold.
- The static drop is checked before routing (`make drop-check`, in the project checks and CI): the floorplan's grid under the clock-tree stage's cells at the bench workload's register activity, with the macros' power as the sign-off counts it (doc/verification.rst, section Static drop before routing).
- No RTL change. The 1.35 GHz block was built again at the head, and its synthesized netlist and routed DEF equal release 1.1's (sha256 66edbf3d and 4f652a22).
- CI runs both configurations' function checks, the proofs, and the grade's flow, early run, drop check, routed checks and equivalence after the block's. A local run of .ci/run in a fresh clone of commit 12c7d2b with an empty HOME passed 28 checks in 41 minutes (2,439 s, 9.1 GB at most) and rebuilt both routed DEFs byte for byte (block 4f652a22…, grade d05e05bb…).

Open or weak:

- The specification's target for the scheduled offsets, within 15 ps of plan after routing, is met at SS, where the targets are set (hold is checked at FF). At FF, where buffer-built offsets shrink with the tree, they are 31 to 37 ps against 60 and 80 ps planned, in the grade as in the block (runs/015_grade_record.rst); these figures are information, not a target. Within 15 ps at SS and FF alike, as release 1.2 first judged them, no tree of this kit can hold them: `scripts/corner_ratio.py` shows that every buffer and delay cell of the kit (27 cells in three flavours) takes 0.51 to 0.63 times its SS delay at FF, so an offset of 80 ps at SS becomes 41 to 50 ps at FF, where 80 within 15 ps would need a ratio of 0.81 (0.75 for 60 ps). Hold is repaired against the fast corner's own offsets and passes.
- The router's timer reads the capture bus's hold 5 ps better than the sign-off's timer, so the ECO stage keeps an 8 ps margin to leave 4.2 ps (tools/README.rst).
- The SDC views count their port budgets from the clock's edge, without the reference register of the constraints (doc/integration.rst, section What was not read back).
- The occupancy-limit proof assumes the AHB side's start handshake; the case of a core reset seen during a search is argued from the RTL, not proved.
- In placement, the scan swap drops the occupancy limit's cell-based exceptions, so placement times that path in one cycle; the later stages read them again.

## Release 1.1

Release 1.1 is the routed block of release 1.0 with repaired hand-off views (run 010). It was signed off by `signoff run signoff/asv_top.toml --release` through `make signoff SIGNOFF_FLAGS="-j 8 --release"` in a clean clone of commit af37d1d (108 minutes), with nothing open, and `make views-check` passed on that build at commit 1d46220 (runs/010_views.rst). What changed in the hand-off:

| hand-off | release 1.0 | release 1.1 |
|---|---|---|
| parasitics `5_final.spef` | the router's extraction, 12% more net capacitance than the sign-off's | OpenROAD's extraction with the platform's rules and via resistances (`flow/extract.tcl`), equal to the sign-off's SPEF apart from its date line |
| timing models | `asv_top_slow.lib`, `asv_top_fast.lib`, functional mode, written by the layout tool; 199 port checks missed, output hold up to 47 ps optimistic | `views/asv_top_{func,shift}_{SS,FF}.lib`, characterized on the routed block by `scripts/model_characterize.tcl`; every one of 5,536 port checks within 3 ps above and 10 ps below the block's slack (largest +0.96 ps), so no integrator margin beyond that |
| shift mode | no model | models at SS and FF, all eight scan outputs timed |
| committed views | none | `views/` holds the abstract, the four models and the written SDC; the sign-off's rebuilt check proves them equal to a fresh `make views` |
| read-back | not part of `make signoff` | `make signoff` runs `make views-check` after the sign-off |

What stays weak or unchecked in the hand-off:

- The models were read back in OpenSTA only, with the constraints' BUFx4 driver and 4 fF loads; other drivers and loads rest on the tables (clock pins 10 to 260 ps, inputs 4 to 60 ps, loads 1 to 25 fF).
- A model's clock pin is a lumped capacitance. The cap_clk port net (45.6 fF) reaches the capture macros unbuffered, so a top that drives the model's cap_clk pin through a cell reads that clock late: a trial with a BUFx4 read the capture bus up to 20 ps optimistic at SS (doc/integration.rst, section Port timing). The arrival to give the pin instead is in the same section.
- The reset ports' models carry the true setup constraint from the clock pin, so a top that times a reset with the block's latency-free bound must add the clock latency to the synchronizer (274.6 ps core_clk and 134.8 ps cap_clk at SS).
- The read-back's clock arrival at a model pin is calibrated at one register near each clock's mean arrival.

## Release 1.0

Release 1.0 is the routed block of run 009 with its hand-off views. It was signed off by `signoff run signoff/asv_top.toml --release` (through `make signoff SIGNOFF_FLAGS="-j 8 --release"`) in a clean clone of commit 8860f8d, with nothing open. Every file is built from the checkout into `build/layout`:

| hand-off | files | make target |
|---|---|---|
| routed database | `5_final.odb`, `5_final.def` | `make final` |
| GDS | `5_final.gds` | `make final` |
| abstract | `views/asv_top.lef` | `make views` |
| timing models, SS and FF (release 1.0) | `views/asv_top_slow.lib`, `views/asv_top_fast.lib` | `make views` of release 1.0 |
| netlist | `views/asv_top.v` | `make views` |
| parasitics | `5_final.spef` | `make final` |
| constraints, func and shift | `constraints/func.sdc`, `constraints/shift.sdc`, and as written by the flow `views/asv_top_func.sdc`, `views/asv_top_shift.sdc` | committed, `make views` |
| skew schedule and its reasons | doc/clocking.rst, section Skew schedule | committed |
| pin order for the DSP | doc/dsp_pins.rst | committed, checked by the floorplan check |

What stays weak or unchecked:

- The SRAM macros have abstract, typical-only timing views, timed under a 10% derate. Every figure on a path through them, the hold buffers and the skew schedule are estimates.
- The IR analysis adds the specification's macro power to what the macros' Liberty views already give (9.12 mW a capture macro against 3 mW), so the drop of 2.32% is an upper bound and an estimate.
- The scan shift simulation runs the cell models without delays. It shows the chains' connection and polarity, and shift timing rests on the sign-off's slack check alone.
- The X check is a four-state simulation of the RTL from reset, not of the netlist.
- The timing models of release 1.0 failed the read-back on 199 output port checks (early output arcs with the late clock insertion, late output arcs without the derate). Release 1.1 replaces them.
- The sign-off's proof of the RTL against the netlist leaves 2,116 of 42,938 compare points (DFE bins of the replicas) to 20,000 random cycles. The equivalence job proves the routed netlist and the netlist view in full.
- Skew offsets are planned and checked at SS. At FF they are about half the plan, and hold is repaired against them there.
- Four mutant survivors are argued equivalent in doc/verification.rst, two of them proved by a script.

## Building

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, KLayout and Python 3, and the four team tools that tools/README.rst names. `build/` should be a link to a folder under /var/cache.

| command | what it does |
|---|---|
| `make test` | the checks that CI runs (.ci/run), side by side with pinned thread counts: cases against the model, the grade's design description against the block's, the occupancy limit's proof and its mutant, the function sign-off with coverage and mutants of the block, the 1.5 GHz grade, the phase-wrap ECO and revision B, then the 1.5 GHz grade's flow at full size through detailed routing, the ECO stage and the final stage, the early sign-off on the placed DEF (unconstrained endpoints, constraints that match nothing, exceptions), the floorplan check with the DSP pin order, the drop check before routing, the router's marker counts, the placement, macro, grid, routing and slack checks of the sign-off on the routed design and the equivalence of the routed netlist with the RTL, and then the same for revision B from the patched RTL's synthesis, with its spare check and the spare check's five bad copies |
| `make cases` | rebuilds tests/cases from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, each stage redone only when its inputs' content changes (without options the 1.35 GHz block of release 1.2, now from the mended RTL, which is no longer laid out for a release); with `GRADE=1500` the 1.5 GHz grade's flow in build/asv_top_1500, which adds the ECO stage `eco` between routing and the final stage, and every other target below then works on the grade |
| `make proof`, `proof-mutant` | the occupancy limit's proof and its mutant copy, which must fail it (`proof-candidate`, `proof-candidate-mutant` for the family that the grade leaves out) |
| `make clock-paths`, `clock-ports` | where the clock paths of each failing class part, and the grade's check that each clock port drives one root buffer beside its pin |
| `make views` | the hand-off views (doc/integration.rst): abstract, netlist and SDC from the layout, and the four timing models characterized side by side (about 25 minutes with THREADS=8); the committed copies in views/ must then be refreshed from build/layout/views |
| `make views-check` | reads the views back as an integrator would: abstract and GDS in KLayout, the abstract routed in a wrapper, the four timing models against the block's own port slack (3 ps above, 10 ps below), the netlist view's equivalence with the RTL; `-j 4` runs the block sessions side by side |
| `make clock-report`, `skew-study`, `worst-paths` | the clock tables of doc/clocking.rst, the reading of the sign-off's skew figure, the worst paths by class of the run records (`WORST_PATHS_GRADE=1500` for the grade's constraints) |
| `make function`, `function-1500` | the function sign-off (lock, design, bench, coverage, mutants) of the block or of the 1.5 GHz grade |
| `make wrap-source`, `wrap-synth`, `wrap-function` | the phase-wrap ECO's sources in build/asv_top_eco1: eco/rtl.patch and eco/tb.patch applied to a copy of rtl/ and tb/, the patched RTL's synthesis, which revision B lays out, and the ECO's function sign-off. The ECO's round on release 1.2's routed database (`make ECO=1 wrap-round`, `wrap-picture` and the ECO's `final`, `views` and `signoff`) is no longer part of the build; it runs at commit 0897525 |
| `make REV=B ...` | revision B (releases 1.4 and 1.5) in build/asv_top_b: `revision-source` applies revision_b/tb.patch after the ECO's patches, `revision-function` is its function sign-off and `revision-faults` runs its fault copies; the flow reads the patched RTL's synthesis (`wrap-synth`), adds the spare stage inside `place` and the ECO stage `eco` after routing, and `final`, `views`, `views-check`, `project-checks`, `equivalence`, `spare-check`, `spare-check-faults` and `signoff` then work on revision B; `make spare-picture` draws its spares and `make congestion-map` the congestion of a clock-tree stage's global route with its avoided regions |
| `make grade-start`, `grade-whatif` | the 1.5 GHz grade's starting table on the block's routed layout (sign-off timing under the grade's constraints, then the worst paths by class), and what the occupancy limit's two-cycle path and SLVT on the failing paths would reach there |
| `python3 scripts/pin_table.py build/layout/5_final.def -o doc/dsp_pins.rst` | regenerates the DSP pin order, which the floorplan check compares with the placed pins |
| `make signoff` | the whole flow, the views, the whole sign-off and the project's own checks (scan shift, clock report, cell mix, floorplan check, four-state X check, views read-back); about 110 minutes from a clean checkout with THREADS=8, and SIGNOFF_FLAGS passes options such as `--record` to the sign-off |

## Documents

- doc/spec.rst, the specification, and doc/interface.rst, the ports and registers
- doc/floorplan.rst and doc/clocking.rst, with the skew schedule and its reasons
- doc/integration.rst, the hand-off views, their read-back and the integration notes, and doc/dsp_pins.rst, the pin order for the DSP owner
- doc/design_review.rst, the review findings and their tests
- doc/verification.rst, the model, the generator and the bench runs
- runs/runs.rst, the table of runs
- signoff/pending, what is still open
