014: the 1.5 GHz grade's own layout
===================================

Run 012 timed release 1.1's layout under the grade's constraints and found setup at SS short by 49.2 ps on 1,160 endpoints. This run gives the grade its own flow, from the same RTL, floorplan, macro placement and pin order, and closes it. The flow is the block's, run with ``make GRADE=1500`` in build/asv_top_1500, and ``flow/grade_1500.tcl`` holds what differs (:doc:`../doc/clocking`, section Closure of the grade). All layouts ran with THREADS=8.

Grade settings
--------------

- The low-threshold cells join the libraries that repair may choose from. The block's floorplan session reads only the regular and low threshold LEFs, which is why its repairs never chose SLVT.
- Each clock port drives its tree's root buffer, a BUFx16f moved beside the pin after the tree is built and then held.
- cap_clk's first tree level sits behind a buffer of its own, sized so that the capture write group keeps its -80 ps offset.
- A setup margin of 15 ps after the tree and 0 at global route, and a scripted ECO stage (``flow/eco.tcl``) on the routed design, timed on the design's own extraction, with a setup margin of 5 ps and a hold margin of 8 ps.
- The occupancy limit's two-cycle path, proved by ``make proof``.

What was tried
--------------

A buffer of the flow's own on each clock port, put in before the tree, did not serve. The tree builder took the port's net as its root and buffered it again, and setup repair moved the port buffers away and cloned hclk's eighteen times. The tree's own root buffer, moved beside the pin after the tree, serves instead (``scripts/clock_ports.py``: 3.4, 2.3 and 4.9 um from the core_clk, cap_clk and hclk pins). With the root beside the cap_clk pin, the capture write group, whose buffers hung on the port's net in the block, came 50.3 ps later than its offset, because the root also drives the whole tree. Its first level behind a sized delay buffer brought the error to -0.1 ps, and cap_clk's mean latency to 195.2 ps.

Three trees were compared at the tree stage, from the same placement. The figures before repair are those that the tree gives the data paths, and the SLVT count is what the repair after the tree then needed.

.. list-table:: Tree variants, flow's estimates at SS
   :header-rows: 1

   * - variant
     - leaf sinks, diameter, buffers
     - latency
     - WNS, TNS before repair
     - WNS after repair
     - SLVT after repair
   * - A, kept
     - 20, 20 um, BUFx4 to x8
     - 249.4 to 335.4 ps
     - -55.8, -1,578 ps
     - +27.1 ps
     - 5,772 (6.24%)
   * - B, stronger drivers, larger clusters
     - 30, 30 um, BUFx8 and x12
     - 264.0 to 354.8 ps
     - -55.9, -1,465 ps
     - +16.8 ps
     - 6,064 (6.56%)
   * - C, smaller clusters
     - 12, 15 um, BUFx6f to x12
     - 262.6 to 349.0 ps
     - -74.0, -2,015 ps
     - +25.2 ps
     - 7,386 (7.95%)

Neither variant gained. Stronger drivers lengthened the tree by 15 to 20 ps, which the registers' common paths do not give back, and smaller clusters added a level. The table of run 012's worst paths (``make clock-paths``, :doc:`../doc/clocking`) explains why the leaves are not the lever they seemed: the FFE and other classes part at their replica's gated root and lose 14 to 15 ps to the clock after the common-path credit, the histogram 6 ps, and setting every failing endpoint's clock cost to zero would have left 769 of 1,159 failing.

The first full layout (t1) repaired with a 10 ps margin at global route and a 3 ps hold margin in the ECO stage. The sign-off's timing (``signoff run signoff/asv_top_1500.toml --only corners,parasitics,slack,electrical,clocks``) passed with +38.5 ps of setup at SS but only +1.0 ps of hold at FF, and repair at global route had made 16,601 cells SLVT (17.8%). The global-route estimates were pessimistic, and the extracted design had 38 ps to spare. The router's timer also read the capture bus's hold paths 5 ps better than OpenSTA did on the same parasitics, so the ECO stage, which pads to its margin in that timer, left them at +0.02 ps before its own buffers. The second layout (t2) therefore repairs at global route with no margin and pads hold to 8 ps in the ECO stage.

Result
------

Layout t2 (build/asv_top_1500 at the commit of this record; synthesized netlist sha256 b1baa56f, routed DEF d05e05bb, the same from a second run of the ECO and final stages). The ECO stage added or changed 657 cells and routed 1,314 nets again, with no router marker.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 440 s
   PASS  electrical   13 of 13 items passed, 440 s
   PASS  slack        36 of 36 items passed, 443 s
   PASS  corners      11 of 11 items passed, 444 s
   PASS  power        5 of 5 items passed, 790 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  clocks       22 of 22 items passed, 1947 s

.. list-table:: Grade figures, flow estimates and sign-off
   :header-rows: 1

   * - figure
     - t1
     - t2
   * - setup, func SS (sign-off)
     - +38.5 ps
     - +26.2 ps
   * - hold, func FF (sign-off)
     - +1.0 ps
     - +4.2 ps
   * - SLVT cells
     - 16,601 (17.8%)
     - 5,758 (6.15%)
   * - hold buffers
     - 1,219, 0.71% of cell area
     - 1,837, 1.04%
   * - standard cells, cell area
     - 93,038, 13,568.5 um2
     - 93,622, 13,517.6 um2
   * - power at TT, leakage
     - not run
     - 231.9 mW, 2.70 mW
   * - static drop VDD, VSS
     - not run
     - 2.18%, 2.53%

Worst paths by class of t2 beside the starting table (``make worst-paths GRADE=1500`` on the sign-off's parasitics, setup at SS and hold at FF, func mode, ps). Every class meets, and no endpoint fails.

.. list-table::
   :header-rows: 1

   * - class
     - run 012 setup (failing)
     - t2 setup
     - run 012 hold
     - t2 hold
   * - SER and search
     - -49.2 (119)
     - +34.8
     - +26.3
     - +24.9
   * - other endpoints
     - -42.3 (363)
     - +31.8
     - +7.0
     - +9.9
   * - FFE
     - -41.5 (652)
     - +27.6
     - +31.2
     - +27.9
   * - settings port
     - -10.3 (1)
     - +26.2
     - +34.1
     - +20.7
   * - histogram
     - -7.0 (25)
     - +57.7
     - +32.6
     - +28.9
   * - DFE decision loop
     - +122.5
     - +134.5
     - +45.1
     - +41.1
   * - capture port
     - +489.8
     - +528.6
     - +5.2
     - +4.2

Not checked here: the static drop on the floorplan before routing, which the plan asked for, was not run as a step of its own. The grade keeps the block's grid, and its drop was read on the routed design only.
