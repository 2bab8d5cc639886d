022: release 1.3, the phase-wrap ECO's release run
==================================================

Release 1.3 is commit 9336f7e. A clean release clone of it was placed beside the checkout's locked limits, so that the lock check ran, with its build folder linked to an empty folder of the machine's cache and an empty HOME, and ran ``make signoff ECO=1 SIGNOFF_FLAGS="-j 8 --release"``. The target built release 1.2's block from its synthesis to the final stage, the ECO's patched sources, synthesis, round, repair and final stage, and the ECO's views, then ran the sign-off, the project's checks and the views read-back on the same build.

A first release run on commit 91a3914 was stopped in the block's routing, because its repair stage still passed three of the router's own options to ``repair_timing`` in the flow script. Commit 9336f7e takes them from tools/repair_hook.tcl (commit 0a7dd5b), with the same options, and this run's routed DEF equals the layout of runs 020 and 021 byte for byte, so those runs' figures stand for the release.

Builds
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - equal to
   * - the block's synthesized netlist ``build/synth/synth.v``
     - 66edbf3dcf64aa7b
     - release 1.2 (run 016) and release 1.1
   * - the block's routed DEF ``build/layout/5_final.def``
     - 4f652a2290f5f207
     - release 1.2 (run 016) and release 1.1
   * - the patched RTL's synthesis ``build/asv_top_eco1/synth/synth.v``
     - 492db9a7ec7cc9aa
     - the working build of runs 020 and 021
   * - the ECO's routed DEF ``build/asv_top_eco1/layout/5_final.def``
     - d4d800bd1a48769c
     - the working build of runs 020 and 021

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  frozen       7 of 7 items passed, 365 s
    PASS  slack        36 of 36 items passed, 493 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  gatesim      24 of 24 items passed, 2010 s
    PASS  drc          3 of 3 items passed, 2231 s
    PASS  mutants      2 of 2 items passed, 2304 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=1037 bench_fill_cycles=13 synth_cells=81125 die_area_um2=43350 core_area_um2=42392 cell_area_um2=12920 wire_length_um=5.0523e+05 power_mw=211.29 period_ns=0.7407 setup_slack_ns=0.024799 hold_slack_ns=0.005242 timed_endpoints=56978 exceptions=32 excepted_endpoints=1748 max_delays_ns=8.36
    SIGNOFF PASS asv_top_eco1: 31 passed; not applicable: antenna, levels, faults

Nothing was open: signoff/pending is empty, and the locked row ``asv_top_eco1:*`` admitted no item. Antennas are not applicable (the kit has no antenna rules), nor are levels (no hardened block) and faults (none listed). The mutant survivors are release 1.2's 8, 15, 17 and 103, argued in doc/verification.rst.

Project checks and read-back
----------------------------

On the same build, ``make ECO=1 project-checks`` and ``make ECO=1 -j 4 views-check`` (run by ``make signoff``) passed::

    scan shift passed on build/asv_top_eco1/layout/5_final.v
    clock report: 0 misses
    hold buffers 1678, area 130.1 um2 (1.01% of standard-cell area, limit 6%)
    slvt cells 0 (0.00% of cells, limit 25%)
    pin table                697 placed, 697 listed, 0 missing 0 extra 0 moved 0 layer 0 order  ok
    scan chains              8 complete of 8, lengths 2071 2071 2071 2072 2071 2066 539 442 ok
    floorplan: 23 figures met, 0 missed
    VDD: worst drop 13.60 mV, 1.94% of 0.7 V over 191640 pins, limit 3% ok
    VSS: worst drop 16.33 mV, 2.33% of 0.7 V over 191640 pins, limit 3% ok
    x check passed
    views layout: 0 missed
    views netlist: 0 missed
    equivalence: eqcheck exit 0 (0 is a proof)
    views route: 699 nets, 0 unrouted, 0 router violations
    largest model slack above the block's: hold +0.96 ps, setup +0.11 ps
    views timing: 0 missed

The whole target took 92 minutes of wall time (10.7 GB at most): the block's synthesis and flow to its final stage 11 minutes (the ECO's synthesis ran first, under a minute), the ECO's round, repair and final stage 12, the views 18, the sign-off 38, the project checks 4 and the read-back 8 (from the files' times).

The early run, which CI runs on the ECO's routed DEF, was run on the working build of run 021 (``signoff run signoff/asv_top_eco1.toml --early build/asv_top_eco1/layout/5_final.def -j 4``): lock, placement, constrained (no unconstrained endpoint, the new core flop included), exceptions and sdc passed in 6.3 minutes.

CI
--

After the release run, ``.ci/run`` ran in a fresh clone of commit 787ec4a (which adds records to 9336f7e and changes no sign-off input) with an empty HOME: 37 checks passed and none failed in 2,978 s (49.6 minutes of wall time, 9.1 GB at most), against the plan's 60 minutes. The ECO's checks and their times::

    eco-function        626 s  exit 0
    eco-synthesis        32 s  exit 0
    eco-round           553 s  exit 0
    eco-round-markers      0 s  exit 0
    eco-repair-markers      0 s  exit 0
    eco-final           496 s  exit 0
    eco-early           443 s  exit 0
    eco-routed          781 s  exit 0
    eco-equivalence      43 s  exit 0
    37 passed, 0 failed in 2978 s

The ECO's round started from the block's routed database as soon as the block's final stage was written, beside the grade's flow, and its routed checks (placement, macros, grid, routing, slack and the frozen check) and equivalence ran beside the grade's. The clone's routed DEFs equal release 1.2's for the block (4f652a22…) and the grade (d05e05bb…), and this run's for the ECO (d4d800bd…).
