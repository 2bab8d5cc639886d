024: revision B laid out with spare cells
=========================================

Revision B (configuration ``asv_top_b``, ``make REV=B final``) lays the 1.35 GHz block out again from the synthesis of the patched RTL, the same netlist that the ECO's equivalence reads (``build/asv_top_eco1/synth/synth.v``, 81,125 cells by the sign-off's count), with the block's floorplan, pins, macros, grid, regions, clock structure, skew schedule and flow settings. The one new step is the spare stage (``flow/spares.tcl``) between global placement and scan stitching (:doc:`../doc/floorplan`, section Spare groups). Three layouts were made at 8 threads.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - groups
     - setup, func SS (ps)
     - hold, func FF (ps)
   * - 1
     - spare stage, no congested region avoided; commit 928f0dd
     - 206
     - +22.0 (sign-off slack check)
     - +6.8 (sign-off slack check)
   * - 2
     - the four congested regions of release 1.2's global route avoided (``flow/spare_avoid.tsv``), and the control grid's first row and column of points added
     - 205
     - +26.3 (final report)
     - -0.81 (final report)
   * - 3
     - the scripted ECO stage on the routed database (``flow/eco.tcl``, margins 5 ps from ``flow/revision_b.tcl``); commit 6f90e3d
     - 205
     - +26.2 (final report)
     - +5.35 (final report)

The final report times the routed design with OpenROAD on OpenROAD's extraction, which equals the sign-off's (run 010). Layout 1 showed the stage working: every spare in its list's master and place in the final DEF, every spare flop stitched, no router marker. Its control grid started one row and column of points inside the far-end region, so cells along the region's bottom edge were up to 7.6 um from a grid point instead of 4.95 um (found by the spare check's reach term), and its grid points ignored the congested regions.

Layout 2 missed hold by 0.81 ps at FF on one path, from ``scan_in[7]`` through its input buffer to the scan input of ``u_ahb.cost[12]``, the first flop of the hclk chain. Hold repair after global routing works to 3 ps, and detailed routing took the rest. The block's flow has no stage after routing, so revision B takes the grade's scripted ECO stage on the routed database, which repairs on the routed design's own extraction with every placed cell locked and reroutes only the touched nets. With a hold margin of 5 ps the router's repair padded 376 ends, the ones below 5 ps in its own timer, and 752 nets were routed again with no marker left (``4_eco_changes.rpt``). Spares are fixed and the combinational ones dont_touch, and the spare check finds every spare unchanged after the stage.

Spare stage
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 3
   * - grid points of the L (14 um)
     - 173: 101 in place, 38 moved (largest 15.96 um), 34 dropped (served at up to 35.48 um)
   * - grid points of the control region (7 um)
     - 113: 59 in place, 7 moved (largest 8.92 um), 47 dropped (served at up to 23.18 um)
   * - points moved or dropped, by cause
     - macro 60, narrow channel 41, keep-out 20, congested region 5
   * - groups, cells, area
     - 205, 3,075, 263.0 um2 (2.00% of 13,169.2 um2)
   * - spare flops
     - core_clk 185, hclk 16, cap_clk 4; by chain 31, 12, 27, 24, 31, 60, 4, 16

``python3 scripts/spare_check.py build/asv_top_b/layout`` passed: 205 groups of 15, every spare in its master, place and orientation, netlist and DEF agreeing on every spare pin, every tied input on its own group's tie, no combinational output loaded, every spare flop ungated, off the scheduled leaves and in a chain of its own clock with only its chain link on QN. Largest distance from a standard cell to the nearest spare of each kind, over 88,331 cells of the L and 13,347 of the control region:

.. list-table::
   :header-rows: 1

   * - region
     - median
     - 99%
     - largest
     - bound
   * - L
     - 5.2 to 5.3 um
     - 24.9 to 25.7 um
     - 40.8 to 41.5 um (top of the capture leg, between the upper macros)
     - 45.4 to 47.7 um
   * - control region
     - 2.7 to 3.0 um
     - 23.5 to 23.7 um
     - 23.9 to 24.0 um (channel between the trial-log columns)
     - 28.2 to 30.4 um

The bound is the larger of pitch/sqrt(2) and the largest distance from a cell to its nearest grid point (9.87 um and 4.93 um, both within pitch/sqrt(2)), plus the largest distance from a grid point to its group (35.48 and 23.18 um), plus the kind's largest offset from its group's centre (0.05 to 2.27 um). The two far places are channels of 4.62 um of free row between taps, narrower than a group's 4.752 um, whose nearest rows with room lie beyond the macros or the congested regions. ``make REV=B spare-check-faults`` caught all five bad copies of layout 3 (an input disconnected, an input on another group's tie, a spare moved by one site, a group deleted, a spare flop behind a clock gate).

Project checks on layout 3
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell mix (``make REV=B cell-mix``)
     - 91,406 standard cells, 13,169.2 um2; hold buffers 1,727, 138.8 um2 (1.05%); SLVT 0%; 3,075 spares in 205 groups, 615 spare buffers and delay cells counted as spares
   * - floorplan (``make REV=B check-floorplan``, 2_place.def)
     - 24 figures met: L 65.1%, capture leg 63.5%, replica leg 65.7% with spares counted (0.84 points of the L), pin table 697 pins with 0 moved, 8 chains
   * - clock report (``make REV=B clock-report``)
     - 0 misses. core_clk 12,631 unscheduled sinks (185 spare flops), mean 326.4 ps, latest 333.7 ps, latest late 356.0 ps, skew 20.7 ps; cap_clk skew 12.5 ps, hclk 5.0 ps; scheduled groups -1.0, +6.0 and +0.4 ps from plan at SS; spare flops at 312.9 to 333.2 ps (core_clk), 213.0 to 218.2 (cap_clk), 120.5 to 123.7 (hclk)

The scan shift, drop and X checks ran in the record run (run 025).

The clock tree without spares
-----------------------------

core_clk's mean latency after the tree stage was 355.0 ps in layout 1 against release 1.2's 334.6 ps, with 11 levels against 8. A trial outside the release, ``make REV=B cts THREADS=8 LAYOUT_DIR=build/scratch_nospare/layout REV_ENV= SPARE_INPUTS= SPARE_OPTION=``, ran the same flow on the same synthesis without the spare stage and read 351.8 ps with 9 levels, so most of the rise comes with the fresh placement and not with the 186 spare flops. Layouts 2 and 3 read 337.3 ps with 7 levels at that stage.

Congestion at global route
--------------------------

``make congestion-map CONGESTION_LAYOUT=build/asv_top_b/layout CONGESTION_AVOID=build/asv_top_b/layout/3_cts_avoid.tsv CONGESTION_PNG=doc/images/congestion_b.png`` repeated the global route of layout 3's clock-tree stage with the threshold of release 1.2's map (at most two free tracks on one direction's layers). It finds the four regions of release 1.2 again, the bottom strip of the capture leg now split in two boxes, and one more: x 246.24 to 254.79, y 42.18 to 65.55, the strip between the right trial-log column and the AHB pins, where the vertical tracks are full. Eight spare groups (129, 132, 137, 140, 170, 171, 172 and 174) stand in its rows, most of them moved there from points over the trial-log macros, so a change that uses them has few vertical tracks beside them. OpenROAD's global route of the map ended without overflow. The route stage's own global route reported 12 congested gcells (``4_congestion.rpt``, each one track over), and detailed routing left no marker.

.. image:: ../doc/images/congestion_b.png
