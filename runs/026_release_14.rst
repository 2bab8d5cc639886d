026: release 1.4, revision B's release run
==========================================

Release 1.4 is commit e872b8b. A clean clone of it was placed beside the checkout's locked limits, so that the lock check ran, with its build folder linked to an empty folder of the machine's cache and an empty HOME, and ran ``make signoff REV=B SIGNOFF_FLAGS="-j 12 --release"``. The target built the ECO's patched sources and revision B's testbench, the patched RTL's synthesis, revision B's flow from the floorplan to the final stage with the spare stage and the ECO stage, and its views, then ran the sign-off, the project's checks and the views read-back on the same build. The flow ran with eight threads, as every layout of the project does; the sign-off's twelve jobs change no figure.

A first release run on commit b99e32f, in a clean clone made the same way, built the same layout (routed DEF fab008fe…) and failed the design, bench, coverage, mutants, gatesim, power, ir, goals and record checks, because ``make signoff REV=B`` never built revision B's patched testbench, which the working checkout held from earlier runs. Commit e872b8b builds it with the synthesis and changes nothing else.

Builds
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - equal to
   * - the patched RTL's synthesis ``build/asv_top_eco1/synth/synth.v``
     - 492db9a7ec7cc9aa
     - releases 1.3 (run 022) and the working build of runs 024 and 025
   * - revision B's routed DEF ``build/asv_top_b/layout/5_final.def``
     - fab008fe246dc834
     - the working build of runs 024 and 025, and the first release run

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  bench        17 of 17 items passed, 125 s
    PASS  coverage     4 of 4 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  slack        36 of 36 items passed, 609 s
    PASS  lvs          7 of 7 items passed, 696 s
    PASS  power        5 of 5 items passed, 1368 s
    PASS  gatesim      24 of 24 items passed, 1396 s
    PASS  routing      6 of 6 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  mutants      2 of 2 items passed, 1714 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  rtl          7 of 7 items passed, 1986 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=1037 bench_fill_cycles=13 synth_cells=81125 die_area_um2=43350 core_area_um2=42392 cell_area_um2=13169 wire_length_um=5.1995e+05 power_mw=211.64 period_ns=0.7407 setup_slack_ns=0.026197 hold_slack_ns=0.005813 timed_endpoints=57388 exceptions=32 excepted_endpoints=1748 max_delays_ns=8.36
    SIGNOFF PASS asv_top_b: 30 passed; not applicable: frozen, antenna, levels, faults

The other passing checks are size, placement, design, structure, grid, macros, crossings, parasitics, electrical, corners, exceptions, clocks, constrained and sdc. The record check holds every main figure to run 025's within 2%; they are equal.

Nothing was open: signoff/pending is empty, and the locked row ``asv_top_b:*`` admitted no item. Frozen is not applicable (revision B is a new layout), nor are antennas (the kit has no antenna rules), levels (no hardened block) and faults (none listed). The mutant survivors are the four known ones, 8, 15, 17 and 103, argued in doc/verification.rst.

Project checks and read-back
----------------------------

On the same build, ``make REV=B project-checks`` and ``make REV=B -j 4 views-check`` (run by ``make signoff``) passed::

    scan shift passed on build/asv_top_b/layout/5_final.v
    205 spare flops, 205 on chains
    clock report: 0 misses
    hold buffers 1727, area 138.8 um2 (1.05% of standard-cell area, limit 6%)
    slvt cells 0 (0.00% of cells, limit 25%)
    spare cells 3075 in 205 groups, area 263.0 um2 (2.00% of standard-cell area)
    pin table                697 placed, 697 listed, 0 missing 0 extra 0 moved 0 layer 0 order  ok
    scan chains              8 complete of 8, lengths 2102 2102 2102 2102 2102 2097 543 458 ok
    floorplan: 24 figures met, 0 missed
    VDD: worst drop 13.62 mV, 1.95% of 0.7 V over 96456 pins, limit 3% ok
    VSS: worst drop 16.33 mV, 2.33% of 0.7 V over 96456 pins, limit 3% ok
    x check passed
    spare check: PASS
    views layout: 0 missed
    views netlist: 0 missed
    equivalence: eqcheck exit 0 (0 is a proof)
    views route: 699 nets, 0 unrouted, 0 router violations
    largest model slack above the block's: hold +0.99 ps, setup +0.07 ps
    views timing: 0 missed

The whole target took 98 minutes of wall time (9.3 GB at most): the patched sources, synthesis and revision B's flow to its final stage 21 minutes, the views 27, the sign-off 35, the project checks 8 and the read-back 7 (from the files' times).

CI
--

``.ci/run`` ran in a fresh clone of commit 6f90e3d with an empty HOME, beside revision B's record sign-off and views in the working checkout: 50 checks passed and none failed in 5,198 s (87 minutes of wall time, 9.1 GB at most), against the 65 minutes expected on an idle machine. It rebuilt the routed DEFs of the block (4f652a22…), the grade (d05e05bb…, with its ECO stage now taking the router's option from tools/repair_hook.tcl) and the ECO (d4d800bd…) byte for byte, and revision B's as in the working build (fab008fe…). The commits between 6f90e3d and e872b8b change no stage input of the block's, the grade's or the ECO's flows. Revision B's checks and their times::

    revision-function          978 s
    revision-placement          88 s
    revision-floorplan          17 s
    revision-early             707 s
    revision-routing           498 s
    revision-router-markers      1 s
    revision-eco               517 s
    revision-eco-markers         1 s
    revision-final             464 s
    revision-routed            725 s
    revision-spares             15 s
    revision-spare-faults      110 s
    revision-equivalence        57 s
