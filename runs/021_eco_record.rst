021: the phase-wrap ECO's record run, views and read-back
=========================================================

The layout of run 020's last round, built in the working checkout at commit 91f1e10 (the round, repair and final stage with eight threads), was given the whole sign-off with ``--record``: ``signoff run signoff/asv_top_eco1.toml -j 8 --record``. It took 36 minutes::

    PASS  frozen       7 of 7 items passed, 504 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  rtl          7 of 7 items passed, 1827 s
    PASS  gatesim      24 of 24 items passed, 2069 s
    PASS  slack        36 of 36 items passed, 467 s
    PASS  ir           2 of 2 items passed, 1928 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS asv_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the ECO's routed DEF with the block's (release 1.2's DEF, 4f652a22…): ports, pins, pin order, outline and placement have 0 changes, and the clock tree's only changes are the two added flops that ``frozen.except`` lists. Its figures meet the ECO's goals: 47 cells added (at most 94), 0 removed, 0 resized (at most 45), 0 moved and 119 nets rerouted (at most 238). The equivalence check proves the routed netlist against the patched RTL's synthesis, and the rtl check against the patched RTL, with the same 2,114 DFE compare points left to random runs as in release 1.2. Gate-level simulation ran all twelve bench runs, ``wrap`` and ``wrap_resets`` among them, on the synthesized and the final netlist. The rebuilt check was not applicable, because the views were built after this run; they are committed with their ``[[rebuilt]]`` entries in commit 09e9839, which the release run 022 checks.

.. list-table:: Sign-off figures, release 1.2's block (run 016) and the ECO (this run)
   :header-rows: 1

   * - figure
     - run 016
     - run 021
   * - setup slack, func SS
     - +24.876 ps
     - +24.799 ps
   * - hold slack, func FF
     - +5.242 ps
     - +5.242 ps
   * - power at TT, leakage
     - 211.281 mW, 2.6215 mW
     - 211.285 mW, 2.6215 mW
   * - synthesized cells
     - 81,146
     - 81,125 (the patched RTL's synthesis, the equivalence reference)
   * - placed cells, cell area
     - 87,995, 12,915.4 um2
     - 88,042, 12,920.0 um2
   * - wire length
     - 504,248 um
     - 505,225 um
   * - static drop VDD, VSS
     - 2.00%, 2.32%
     - 2.00%, 2.32%
   * - timed endpoints
     - 56,970
     - 56,978

Worst paths by class
--------------------

``make worst-paths`` on each layout with its sign-off's own parasitics (release 1.2: run 016's; the ECO: this run's). Slack in ps, func mode.

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS, release 1.2
     - setup at SS, ECO
     - hold at FF, release 1.2
     - hold at FF, ECO
   * - crossing
     - 404.9
     - 404.7
     - no path
     - no path
   * - capture port
     - 489.8
     - 489.8
     - 5.2
     - 5.2
   * - settings port
     - 63.8
     - 63.8
     - 34.1
     - 35.2
   * - ahb port
     - 596.4
     - 526.0
     - 12.5
     - 12.5
   * - broadcast
     - 349.3
     - 349.3
     - 24.4
     - 24.4
   * - macro read
     - 150.5
     - 150.5
     - 65.1
     - 65.1
   * - ffe
     - 32.6
     - 32.6
     - 31.2
     - 31.2
   * - dfe loop
     - 196.6
     - 196.6
     - 45.1
     - 45.1
   * - histogram
     - 67.1
     - 67.1
     - 32.6
     - 32.6
   * - ser search
     - 24.9
     - 24.8
     - 26.3
     - 26.3
   * - trial log
     - 313.4 (estimate)
     - 313.6 (estimate)
     - 26.5 (estimate)
     - 26.4 (estimate)
   * - other
     - 31.8
     - 31.8
     - 7.0
     - 7.0

The AHB port class's worst path moves from ``hrdata[27]`` to ``hrdata[31]``, which now passes through the patch's read-back gates (526.0 ps against 596.4 ps, both from ``u_ahb.data_index[1]``). Every other class stays within 1.1 ps of release 1.2, and the search's paths through the patched bounds results are not the worst of their class.

Views and read-back
-------------------

``make ECO=1 views`` built the ECO's views from the same layout, and ``make ECO=1 -j 4 views-check`` read them back::

    views layout: 0 missed
    views netlist: 0 missed
    equivalence: eqcheck exit 0 (0 is a proof)
    views route: 699 nets, 0 unrouted, 0 router violations
    largest model slack above the block's: hold +0.96 ps, setup +0.11 ps
    port misses: 0 timed in one session only, 0 negative model slack, 0 model above block, 0 model below block
    views timing: 0 missed

The abstract and both written constraint files are byte-identical to release 1.2's in ``views/``. The four models differ at the AHB ports (doc/integration.rst, section Release 1.3): ``hrdata[31]`` and ``hrdata[5]`` pass through the patch's read-back gates, 141.0 and 128.2 ps later at SS, the other ``hrdata`` bits are 2.6 to 36.8 ps later through the heavier ``data_index`` register outputs, ``hwdata[31]`` gains up to 50.9 ps of setup to WRAP, and every other arc moves by less than 5.3 ps.

Project checks
--------------

``make ECO=1 project-checks`` on the same layout passed: scan shift through all 8 chains (core_clk chain 3 has 2,072 flops and hclk chain 7 has 442, one more each than release 1.2), the clock report with no miss (run 020's tables), 1,678 hold buffers at 1.01% of cell area and 0% SLVT, the floorplan check with 23 figures met and the DSP pin table unchanged (697 pins, 0 moved), the drop check on the repaired stage (VDD 1.94%, VSS 2.33%) and the X check on the patched RTL.
