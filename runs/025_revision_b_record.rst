025: revision B's record run, project checks and read-back
==========================================================

Layout 3 of run 024, built in the working checkout at commit 6f90e3d with eight threads and its views committed at d168f35, was given the whole sign-off with ``--record`` through ``make REV=B signoff SIGNOFF_FLAGS="-j 8 --record"``, which runs ``signoff run signoff/asv_top_b.toml -j 8 --record``, then the project's checks and the views read-back on the same build. The sign-off took 57 minutes beside a local CI run::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  bench        17 of 17 items passed, 89 s
    PASS  coverage     4 of 4 items passed, 150 s
    PASS  crossings    12 of 12 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 793 s
    PASS  slack        36 of 36 items passed, 824 s
    PASS  equiv        6 of 6 items passed, 1440 s
    PASS  power        5 of 5 items passed, 2678 s
    PASS  rtl          7 of 7 items passed, 2833 s
    PASS  routing      6 of 6 items passed, 2929 s
    PASS  ir           2 of 2 items passed, 3047 s
    PASS  gatesim      24 of 24 items passed, 3054 s
    PASS  drc          3 of 3 items passed, 3311 s
    PASS  mutants      2 of 2 items passed, 3408 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS asv_top_b: 29 passed; not applicable: frozen, antenna, levels, faults, record

The other passing checks are size, design, structure, placement, grid, macros, electrical, parasitics, corners, constrained, clocks, exceptions, sdc and goals. The equivalence check proves the routed netlist, spares included, against the patched RTL's synthesis with scan_en at 0; the rtl check compares it with the patched RTL and leaves 2,112 DFE compare points to random runs, as in the earlier releases. Gate-level simulation ran the twelve bench runs, revision B's new cases among them, on the synthesized and the routed netlists. The rebuilt check proves the committed views, the spare list included, equal to the ones built. The record's figures are committed in runs/signoff.csv (commit b99e32f), which the release run compares against.

.. list-table:: Sign-off figures, release 1.2's block (run 016), the ECO (run 021) and revision B (this run)
   :header-rows: 1

   * - figure
     - run 016
     - run 021
     - run 025
   * - setup slack, func SS
     - +24.876 ps
     - +24.799 ps
     - +26.197 ps
   * - hold slack, func FF
     - +5.242 ps
     - +5.242 ps
     - +5.813 ps
   * - power at TT, leakage
     - 211.281 mW, 2.6215 mW
     - 211.285 mW, 2.6215 mW
     - 211.639 mW, 2.6282 mW
   * - synthesized cells
     - 81,146
     - 81,125
     - 81,125 (the same synthesis as the ECO's reference)
   * - placed cells, cell area
     - 87,995, 12,915.4 um2
     - 88,042, 12,920.0 um2
     - 91,406, 13,169.2 um2 (3,075 spares, 263.0 um2)
   * - wire length
     - 504,248 um
     - 505,225 um
     - 519,950 um
   * - static drop VDD, VSS
     - 2.00%, 2.32%
     - 2.00%, 2.32%
     - 2.00%, 2.32%
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - timed endpoints
     - 56,970
     - 56,978
     - 57,388

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 8 of 8 chains pass the shift simulation: 2,102 flops in chains 0 to 4, 2,097 in chain 5, 543 in chain 6 (cap_clk), 458 in chain 7 (hclk); 13,608 scan flops on chains, the 205 spare flops among them (31, 12, 27, 24, 31, 60, 4 and 16 by chain)
   * - clock report
     - 0 misses (figures in run 024, the same layout)
   * - cell mix
     - met: hold buffers 1,727, 1.05% of cell area; SLVT 0%; spares counted apart
   * - floorplan
     - 24 figures met, the spare figure among them
   * - drop before routing
     - VDD 1.95%, VSS 2.33% (limit 3%), cells 48.1 mW, macros 176.9 mW, 98.3% of registers with workload activity
   * - X check
     - passed on revision B's patched testbench
   * - spare check
     - passed (figures in run 024)

Worst paths by class
--------------------

``make REV=B worst-paths SIGNOFF_DIR=build/signoff/asv_top_b WORST_PATHS_DIR=build/asv_top_b/worst_paths`` with this run's parasitics; its worst slacks equal the sign-off's (26.20 ps at SS, 5.81 ps at FF). Slack in ps, func mode, beside run 021's table of release 1.2 and the ECO.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS, release 1.2
     - setup SS, ECO
     - setup SS, revision B
     - hold FF, release 1.2
     - hold FF, ECO
     - hold FF, revision B
   * - crossing
     - 404.9
     - 404.7
     - 436.5
     - no path
     - no path
     - no path
   * - capture port
     - 489.8
     - 489.8
     - 493.6
     - 5.2
     - 5.2
     - 5.8
   * - settings port
     - 63.8
     - 63.8
     - 77.0
     - 34.1
     - 35.2
     - 27.0
   * - ahb port
     - 596.4
     - 526.0
     - 559.8
     - 12.5
     - 12.5
     - 14.8
   * - broadcast
     - 349.3
     - 349.3
     - 306.8
     - 24.4
     - 24.4
     - 21.4
   * - macro read
     - 150.5
     - 150.5
     - 138.1
     - 65.1
     - 65.1
     - 86.1
   * - ffe
     - 32.6
     - 32.6
     - 30.7
     - 31.2
     - 31.2
     - 29.3
   * - dfe loop
     - 196.6
     - 196.6
     - 186.3
     - 45.1
     - 45.1
     - 44.4
   * - histogram
     - 67.1
     - 67.1
     - 51.6
     - 32.6
     - 32.6
     - 27.7
   * - ser search
     - 24.9
     - 24.8
     - 26.2
     - 26.3
     - 26.3
     - 21.8
   * - trial log
     - 313.4 (estimate)
     - 313.6 (estimate)
     - 314.7 (estimate)
     - 26.5 (estimate)
     - 26.4 (estimate)
     - 33.4 (estimate)
   * - other
     - 31.8
     - 31.8
     - 29.8
     - 7.0
     - 7.0
     - 9.4

The SER search class stays the worst at SS, 1.3 ps better than release 1.2's, and the capture port the worst at FF, 0.6 ps better. The classes of the replica leg lose 2 to 42 ps of setup (broadcast 42.5, histogram 15.5, macro read 12.4, dfe loop 10.3), with the new placement and a core_clk tree that is 9.7 ps later on average; none is near its limit, and the cause was not traced further. The settings port gains 13.2 ps of setup. The worst hold path of the class other runs from ``spare_140_flop`` through its chain link to the scan input of ``u_ahb.axis_min[26]`` (9.4 ps).

Views read-back
---------------

``make REV=B -j 4 views-check`` on the same build passed::

    views layout: 0 missed
    views netlist: 0 missed
    equivalence: eqcheck exit 0 (0 is a proof)
    views route: 699 nets, 0 unrouted, 0 router violations
    largest model slack above the block's: hold +0.99 ps, setup +0.07 ps
    port misses: 0 timed in one session only, 0 negative model slack, 0 model above block, 0 model below block
    views timing: 0 missed

The abstract equals release 1.2's up to its obstructions in the notch bands (doc/integration.rst, section Revision B), and the written constraints equal release 1.2's byte for byte. ``make`` ran to the end with exit 0 (signoff, project checks, read-back).

``signoff run CONFIG --only lock`` in the working checkout beside the locked folder passed on all four configurations (asv_top, asv_top_1500, asv_top_eco1, asv_top_b).

What was not done: the grade was not laid out with spares, and no metal-only change was tried on revision B.
