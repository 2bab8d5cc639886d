030: release 1.5, the release runs of the grade and revision B
==============================================================

Release 1.5 is commit 5ac08d1. Two clean clones of it were placed beside the checkout's locked limits, so that the lock check ran, each with its build folder linked to an empty folder of the machine's cache and an empty HOME, and ran ``make signoff GRADE=1500 THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` and then ``make signoff REV=B THREADS=8 SIGNOFF_FLAGS="-j 12 --release"``. Each target built its configuration from synthesis (revision B from the ECO's patched sources and its patched testbench), ran the flow to the final stage and the views, then the sign-off, the project's checks and the views read-back on the same build. The second run started when the first one's sign-off had ended, beside its project checks and read-back.

Builds
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - equal to
   * - grade, synthesized netlist
     - 06baaa72ff1f2afb
     - runs 028 and 029, and the local CI run
   * - grade, routed DEF
     - 8493f38c0ff3effe
     - runs 028 and 029, and the local CI run
   * - revision B, the patched RTL's synthesis
     - 7e0b538c175a0a84
     - runs 028 and 029, and the local CI run
   * - revision B, routed DEF
     - a71c88becbb55c65
     - runs 028 and 029, and the local CI run

The grade
---------

75 minutes of wall time. The sign-off::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  coverage     4 of 4 items passed, 136 s
    PASS  macros       11 of 11 items passed, 205 s
    PASS  crossings    11 of 11 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  parasitics   3 of 3 items passed, 371 s
    PASS  electrical   13 of 13 items passed, 372 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  corners      11 of 11 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 438 s
    PASS  rtl          7 of 7 items passed, 967 s
    PASS  gatesim      20 of 20 items passed, 1326 s
    PASS  power        5 of 5 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 1466 s
    PASS  routing      6 of 6 items passed, 1506 s
    PASS  ir           2 of 2 items passed, 1554 s
    PASS  clocks       22 of 22 items passed, 1825 s
    PASS  constrained  19 of 19 items passed, 1826 s
    PASS  exceptions   3 of 3 items passed, 1826 s
    PASS  sdc          22 of 22 items passed, 1826 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS asv_top_1500: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 18 items with run 029's figures and passed. The project's checks passed: scan shift through 8 of 8 chains (2071 x5, 2066, 539, 441), the clock report with no miss, the cell mix (6,773 SLVT cells, 7.17%, hold buffers 1.37%), the floorplan check (23 of 23, L 66.1%), the drop check before routing (2.11% and 2.53%), the four-state X check at 0.6666 ns and the clock ports. The views read-back proved the netlist view equivalent to the RTL, and printed::

    views layout: 0 missed
    views netlist: 0 missed
    views route: 699 nets, 0 unrouted, 0 router violations
    largest model slack above the block's: hold +1.03 ps, setup +0.13 ps
    views timing: 0 missed

Revision B
----------

74 minutes of wall time, beside the grade's project checks and read-back for its first 7 minutes. The sign-off::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  bench        17 of 17 items passed, 120 s
    PASS  coverage     4 of 4 items passed, 183 s
    PASS  macros       11 of 11 items passed, 186 s
    PASS  crossings    12 of 12 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  corners      11 of 11 items passed, 392 s
    PASS  lvs          7 of 7 items passed, 451 s
    PASS  rtl          7 of 7 items passed, 966 s
    PASS  routing      6 of 6 items passed, 1115 s
    PASS  power        5 of 5 items passed, 1157 s
    PASS  gatesim      24 of 24 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1332 s
    PASS  ir           2 of 2 items passed, 1342 s
    PASS  mutants      2 of 2 items passed, 1407 s
    PASS  constrained  19 of 19 items passed, 1867 s
    PASS  clocks       22 of 22 items passed, 1867 s
    PASS  exceptions   3 of 3 items passed, 1868 s
    PASS  sdc          22 of 22 items passed, 1868 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asv_top_b: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 17 items with run 029's figures and passed. The project's checks passed: scan shift through 8 of 8 chains (2101 x5, 2100, 543, 460, the 205 spare flops on chains of their own clocks), the clock report with no miss, the cell mix (no SLVT cell, hold buffers 1.07%, spares counted apart), the floorplan check (24 of 24, L 65.1%), the drop check before routing (1.94% and 2.33%), the four-state X check and the spare check (205 groups, 3,075 spares as listed, spare flops on cap_clk 4, core_clk 183 and hclk 18, every distance within its bound). The views read-back proved the netlist view equivalent to the RTL, and printed::

    views layout: 0 missed
    views netlist: 0 missed
    views route: 699 nets, 0 unrouted, 0 router violations
    largest model slack above the block's: hold +1.03 ps, setup +0.12 ps
    views timing: 0 missed

Not checked
-----------

The sign-off's notes repeat what earlier releases recorded: the kit has no LVS deck and no antenna rules, the SRAM views are typical only, and the occupancy limit's two-cycle path rests on the project's proof (``make proof``), which CI runs. The releases 1.2 and 1.3 of the 1.35 GHz block were not run again.
