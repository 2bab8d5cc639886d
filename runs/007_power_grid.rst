007: stronger power grid, whole sign-off
========================================

Runs 005 and 006 read 5.6% of static drop on both rails at the capture macros. The sign-off's branch currents and node voltages of run 005 were read layer by layer, and an analysis in the router, made nearly ideal one layer at a time, put the drop in the straps rather than the vias: about 20 mV from the feed points through M9, 7 mV from M9 to M7, 11 mV from M7 to M6 and 12 mV along the M5 macro grid at the worst macro. The widened M8 and M9 shapes over the capture leg had been added after the grid generator, so their vias filled only the narrow overlaps. The same reading showed the cause of the size of the current: each capture macro draws 9.12 mW in the analysis, the locked 3 mW added to the 6.12 mW that its Liberty view gives at the workload, three times the specification's assumption (signoff/pending).

The grid now has M6 at half its pitch (5.4 um), M8 at its maximum width of 2.0 um on a 6 um pitch and M9 3.9 um wide, all drawn by the generator (commit 348105f). The M9 strap centres and so the feed points did not move (scripts/bump_sources.py gives the same 440 points). The layout routed clean, and the whole sign-off (``signoff run signoff/asv_top.toml -j 8 --record``, 25 minutes) gave::

    FAIL  ir           1 of 3 items passed, 1318 s
            fail drop/VSS: 3.2556 % (at most 3), 22.8 mV at clkbuf_leaf_18_core_clk (14.904, 166.86)
    SIGNOFF FAIL asv_top (not signed off): 27 passed; failed: ir

VDD passed at 2.70% (18.9 mV). The third failing item was the pending row for VDD, under which nothing failed any more, and it was removed. With the list as it stands the verdict would be SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 (commit a7d5a83)
     - run 007 (commit 348105f)
   * - static drop VDD
     - 5.61%
     - 2.70%
   * - static drop VSS
     - 5.63%
     - 3.26%
   * - setup slack, func SS
     - +20.0 ps
     - +21.9 ps
   * - hold slack, func FF
     - +5.7 ps
     - +3.8 ps
   * - power on the workload
     - 211.1 mW
     - 211.2 mW
   * - placed cells
     - 88,082
     - 88,265
   * - clock skew and latency by the clocks check
     - 12.4 ps, 306.6 ps
     - 13.7 ps, 314.6 ps

The worst VSS point lies at the top left of the capture leg, about 32 um from the nearest VSS bump of the assumed bump plan. Further grid changes that the analysis tried (M6 at 4.32 um, M5 macro straps of 0.216 um) lowered the estimate by a few tenths of a percent but took more of M5 and M6 than the capture leg's signal routing can spare, and were not taken. The analysis in the router read 13 to 30% higher than the sign-off on the first grid; its scripts are not part of the project.
