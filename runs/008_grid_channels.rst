008: power grid in the macro channels, first SIGNOFF PASS
=========================================================

Run 007 failed only the static drop on VSS, 3.26% against 3%. The ir check's node voltages of a layout with M6 at 4.32 um (otherwise the grid of run 007) still read 3.06%, and showed where the drop came from. The VSS maximum lay in the top rows of the 4.75 um channels between the capture macros, for example at (14.9, 166.9). The rows of such a channel reach the grid through the one M5 strap of each net that the 5.4 um pitch leaves in the channel, with its via stack from M2 of two or three cuts a level. At the top of the channel between bank 1's macro 4 and bank 0's macro 4, the rail beside the topmost M6 strap read 14.6 mV, the rail 1.1 um above it 17.7 mV at its via stack and 21.4 mV at a leaf clock buffer 2.7 um along it. In the next channel, 25 um to the right and nearer a VSS bump, the same two rails read 8.3 mV and up to 14.7 mV.

Three grid changes were laid out from the same netlist, each routed clean, and each was given the sign-off's power and ir checks (``signoff run signoff/asv_top.toml --only power,ir``):

.. list-table::
   :header-rows: 1

   * - grid (pitch of one net)
     - VDD
     - VSS
     - flow's setup, func SS
     - flow's hold, func FF
   * - run 007: M5 5.4, M6 5.4, M7 10.8 um
     - 2.70%
     - 3.26%
     - 
     - 
   * - M6 4.32 um
     - 2.40%
     - 3.06%
     - +20.2 ps
     - +6.5 ps
   * - M6 4.32, M5 2.7 um
     - 2.39%
     - 2.66%
     - +19.8 ps
     - +7.0 ps
   * - M6 4.32, M7 5.4 um
     - 2.20%
     - 2.83%
     - +20.0 ps
     - +6.9 ps
   * - M6 4.32, M5 2.7, M7 5.4 um
     - 2.00%
     - 2.32%
     - +19.5 ps
     - +5.9 ps

The M5 step gives each channel two straps of each net, and the M7 step halves the way from M6 to M7 and from M7 to M8. Detailed routing took the same 38 s of wall time in each and left no marker, so the last row, which leaves the largest margin, was taken (commit ae3d4fe). The flow's setup and hold figures are its own, before sign-off.

The whole sign-off then ran as ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of commit ae3d4fe with an empty HOME and an empty build folder, which rebuilt synthesis, the layout, the GDS and the views, ran the command and then the project's own checks. It took 61 minutes in all::

    PASS  slack        36 of 36 items passed, 723 s
    PASS  drc          3 of 3 items passed, 2952 s
    PASS  mutants      2 of 2 items passed, 3021 s
    PASS  ir           2 of 2 items passed, 3107 s
    figures: ... cell_area_um2=12915 ... power_mw=211.28 period_ns=0.7407 setup_slack_ns=0.024876 hold_slack_ns=0.005242 ...
    SIGNOFF PASS asv_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed on the same layout: scan shift 8 of 8 chains, clock report with no miss, cell mix (hold buffers 1.01%, SLVT 0%), floorplan 22 of 22 and the X check.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (commit 348105f)
     - run 008 (commit ae3d4fe)
   * - static drop VDD
     - 2.70%
     - 2.00%
   * - static drop VSS
     - 3.26%
     - 2.32%
   * - setup slack, func SS
     - +21.9 ps
     - +24.9 ps
   * - hold slack, func FF
     - +3.8 ps
     - +5.2 ps
   * - placed cells
     - 88,265
     - 87,995
   * - standard-cell area
     - 12,930 um2
     - 12,915 um2
   * - core_clk insertion delay, SS (clock report)
     - 322.4 ps
     - 324.8 ps
   * - offsets against plan, SS (read, write, trial log)
     - +6.9, +10.4, -2.5 ps
     - +5.5, +9.1, -2.8 ps

The analysis still adds the locked macro power to what the fake macros' Liberty views give (9.12 mW a capture macro, 177 mW of macros in all, against the 3 mW and 4 mW a macro of the specification), so the drop with the specification's macro power would be lower. Run 007's note that M6 at 4.32 um would take too much of the capture leg's routing rested on an estimate in the router and did not hold: every layout of this run routed clean.
