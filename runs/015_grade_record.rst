015: the 1.5 GHz grade's record run
===================================

Layout t2 of run 014 passed the sign-off's timing, power and drop checks, so the whole sign-off ran on it with ``--record``, to give the grade the record that its release runs are compared with.

How it was run
--------------

In the working checkout, on the build of run 014 (synthesized netlist sha256 b1baa56f, routed DEF d05e05bb), ``signoff run signoff/asv_top_1500.toml -j 8 --record``, 38 minutes. The working tree held the sign-off's inputs as commit 0a7ab5d has them (constraints, configuration, RTL, testbench, views), and the run wrote the 16 rows of ``asv_top_1500`` into runs/signoff.csv, which commit 40ad400 holds. The views that the rebuilt check compared were built by ``make views GRADE=1500`` on a copy of the same layout (equal DEF) and copied into the build, so this run's rebuilt check proves the copy, not a fresh build. The release run rebuilds them from a clean clone.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  bench        15 of 15 items passed, 146 s
   PASS  coverage     4 of 4 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  crossings    11 of 11 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  slack        36 of 36 items passed, 493 s
   PASS  rtl          7 of 7 items passed, 1421 s
   PASS  power        5 of 5 items passed, 1479 s
   PASS  routing      6 of 6 items passed, 1660 s
   PASS  gatesim      20 of 20 items passed, 1912 s
   PASS  ir           2 of 2 items passed, 2049 s
   PASS  clocks       22 of 22 items passed, 2119 s
   PASS  exceptions   3 of 3 items passed, 2119 s
   PASS  drc          3 of 3 items passed, 2175 s
   PASS  mutants      2 of 2 items passed, 2266 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS asv_top_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record

The gate-level simulation ran the bench on the grade's own synthesized and routed netlists. The exceptions check notes the occupancy limit's two multicycle lines as needing the project's proof, which ``make proof`` gives.

Project checks on the same build
--------------------------------

``make project-checks GRADE=1500`` passed: scan shift through 8 of 8 chains (13,401 flops), the clock report with no miss, the cell mix (5,758 SLVT cells, 6.15%, and hold buffers at 1.04% of cell area), the floorplan check with the DSP pin order (23 of 23, utilization 66.1% of the L after placement), the four-state X check at 0.6666 ns and the clock-port check. ``make views-check GRADE=1500`` passed on the copy (0 missed, largest model slack +0.62 ps above the block's). ``make GRADE=1500 equivalence`` proved the routed netlist equal to the RTL.

.. list-table:: Clock report, func mode, ps
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - core_clk insertion (min / mean / max, late with derate)
     - 124.9 / 293.8 / 300.7, 321.9
     - 75.2 / 168.7 / 177.3, 188.8
   * - unscheduled skew core_clk, cap_clk, hclk
     - 14.4, 29.1, 15.6
     - 14.0, 21.3, 14.3
   * - capture read offset (planned -80)
     - -70.1
     - -36.3
   * - capture write offset (planned -80)
     - -84.9
     - -37.1
   * - trial log offset (planned -60)
     - -60.9
     - -31.0

The offsets are built from buffer delay and are planned and met at SS, within 9.9 ps. At FF they shrink with the tree to 31 to 37 ps, so the grade's target of meeting them within 15 ps at FF as well is not met. The plan of the offsets sets them at the slow corner and repairs hold at FF against the fast corner's own offsets, as the block does, and hold passes there.

Not run here: ``make signoff`` from a clean clone, which release 1.2 needs for both configurations.
