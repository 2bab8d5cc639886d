013: the block signed off at the head of the project
====================================================

This stop changed the constraints (core_clk's period and the bounds that follow it now come from the grade, 1350 by default), split the sign-off configuration into the block's part and a part shared with the 1.5 GHz grade, and replaced the testbench with one that follows the clock periods. None of these may move the 1.35 GHz block, which keeps its layout and record. This run shows that it did not, and answers two findings of the release 1.1 review: the release run and the views read-back now run on one commit, and the lock check runs in the release run itself.

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --release"`` ran in a clean clone of commit f9249ea, made beside the locked limits so that the lock check applies, with its build folder empty at the start. It took 90 minutes: the flow from synthesis, the views, the whole sign-off, the project's checks and the views read-back.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  bench        15 of 15 items passed, 166 s
   PASS  coverage     4 of 4 items passed, 204 s
   PASS  slack        36 of 36 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 2418 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pass_cycles=1037 bench_fill_cycles=13 synth_cells=81146 die_area_um2=43350 core_area_um2=42392 cell_area_um2=12915 wire_length_um=5.0425e+05 power_mw=211.28 period_ns=0.7407 setup_slack_ns=0.024876 hold_slack_ns=0.005242 timed_endpoints=56970 exceptions=32 excepted_endpoints=1744
   SIGNOFF PASS asv_top: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks passed on the same build: scan shift through all eight chains, the clock report with no miss, the cell mix, the floorplan check (23 figures met) and the X check. The views read-back passed: layout and netlist views with no miss, the abstract routed in a wrapper with 0 unrouted nets and 0 router violations, and 0 of the four models' port checks missed (largest model slack above the block's +0.96 ps hold, +0.11 ps setup).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 010)
     - this run
   * - verdict
     - SIGNOFF PASS, 29 passed, lock not applicable
     - SIGNOFF PASS, 30 passed, lock passed
   * - setup, hold
     - +24.876 ps, +5.242 ps
     - +24.876 ps, +5.242 ps
   * - cell area, power
     - 12,915 um2, 211.28 mW
     - 12,915 um2, 211.28 mW
   * - routed DEF
     - run 009's, byte for byte
     - byte for byte equal to release 1.1's
   * - commits
     - af37d1d (sign-off), 1d46220 (read-back)
     - f9249ea (both)

The routed DEF equals release 1.1's byte for byte, so the figures of the README stand. The record check passed against runs/signoff.csv, and no record run was needed. Not run here: the 1.5 GHz grade's own sign-off, which has no layout yet.
