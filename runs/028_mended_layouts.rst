028: layouts of the mended grade and revision B
===============================================

The result crossing's mend changes ``asv_search``, ``asv_search_pass`` and ``asv_ahb_regs``, so the two configurations that are handed over as current were laid out again from synthesis: the 1.5 GHz grade (``make GRADE=1500 THREADS=8 final``) and revision B (``make REV=B THREADS=8 final``, the ECO's patch applied to the mended RTL). Both flows are unchanged, and both ran once, side by side, at commit a7f7e4f, whose constraints carry the crossing's new comment. The search's new assertion leaves synthesis unchanged: the grade's netlist with and without it is byte for byte the same (86,348 cells, 13,401 flops by the project's count). Revision B ran in a worktree of the same commit and its build was copied into the checkout's, where every stage reads as up to date. ``make views`` then wrote both configurations' views, and ``make project-checks`` ran on both.

Builds
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - grade, synthesized netlist
     - 06baaa72ff1f2afb
   * - grade, routed DEF
     - 8493f38c0ff3effe
   * - revision B, the patched RTL's synthesis
     - 7e0b538c175a0a84
   * - revision B, routed DEF
     - a71c88becbb55c65

Flow
----

Both layouts closed at the first attempt. The scripted ECO stage on the routed database (``flow/eco.tcl``) changed 714 cells and rerouted 1,428 nets on the grade, and 204 cells and 408 nets on revision B, with no router violation. The flow's own timer after the final stage::

    asv_top_1500  func max worst slack 32.25 tns 0.00   func min worst slack 9.41 tns 0.00
    asv_top_b     func max worst slack 28.59 tns 0.00   func min worst slack 8.56 tns 0.00

Project checks
--------------

Every project check passed on both layouts: scan shift 8 of 8 chains, the clock report with no miss, cell mix, the floorplan check (23 figures on the grade, 24 on revision B), the drop check before routing, the four-state X check, the grade's clock ports and revision B's spare check.

.. list-table::
   :header-rows: 1

   * - figure
     - grade, runs 014 and 015
     - grade, this run
     - revision B, run 024
     - revision B, this run
   * - SLVT cells
     - 5,758 (6.15%)
     - 6,773 (7.17%)
     - 0
     - 0
   * - hold buffers, share of standard-cell area
     - 1.04%
     - 2,302, 1.37%
     - 1,727, 1.05%
     - 1,781, 1.07%
   * - utilization after placement (L, capture, replica)
     - 66.1% (legs not recorded)
     - 66.1%, 63.1%, 67.2%
     - 65.1%, 63.5%, 65.7%
     - 65.1%, 63.6%, 65.6%
   * - core_clk late arrival at SS, unscheduled skew
     - 321.9 ps, 14.4 ps
     - 322.8 ps, 12.9 ps
     - 356.0 ps, 20.7 ps
     - 350.7 ps, 20.8 ps
   * - scheduled groups at SS, error against plan (capture read, capture write, trial log)
     - +9.9, -4.9, -0.9 ps
     - +9.1, -5.0, +0.1 ps
     - -1.0, +6.0, +0.4 ps
     - +0.9, +3.1, +1.9 ps
   * - static drop before routing, VDD and VSS
     - 2.11%, 2.54% (run 017)
     - 2.11%, 2.53%
     - 1.95%, 2.33%
     - 1.94%, 2.33%
   * - scan chains
     - 8 of 8 (lengths not recorded)
     - 2071 x5, 2066, 539, 441
     - 2102 x5, 2097, 543, 458
     - 2101 x5, 2100, 543, 460
   * - spare groups, cells, share of standard-cell area
     -
     -
     - 205, 3,075, 2.00%
     - 205, 3,075, 1.99% of 13,196.9 um2
   * - spare flops on core_clk, hclk, cap_clk
     -
     -
     - 185, 16, 4
     - 183, 18, 4
   * - largest distance to a spare (L, control), bound
     -
     -
     - 41.5, 24.0 um (47.7, 30.4)
     - 41.6, 24.0 um (47.7, 30.4)

The grade's earlier figures are those of its record run 015 on run 014's layout, and its drop before routing that of run 017.

The grade needed 1,015 more SLVT cells and 0.33 points more hold buffers than in run 014 for the same timing, since a fresh placement of a slightly different netlist lands elsewhere. Both stay far inside their limits (25% and 6%). Revision B's spare grid placed, moved and dropped the same points as in run 024 (L 101, 38, 34; control 59, 7, 47), and the spare check's distances and bounds barely moved.

Not checked here
----------------

The sign-off's own figures, timing among them, are those of the record runs (run 029). The views read-back runs with each release run (run 030).
