004: routing clean, clock trees on target
=========================================

Seven layouts from the same RTL (commit 65e8e9f) took the design from a detailed route that did not close to a clean route with the clock targets met. Each was run to the routed database in a folder of its own at 8 threads.

Routing markers
---------------

The first route left 1,835 markers and the router stopped after five rounds. Its log named the cause for 1,174 of them::

    [WARNING DRT-9950] 1174 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: cap_clk). No wire mends them.

The router takes the space beyond a notch edge for wide metal, so every pin that ends on a notch edge is a spacing fault. A probe on the routed database moved the notch pins inward: at 64 nm 587 faults remained, at 100 nm none. The capture and settings pins now end 0.1 um inside the notch edges, and the DSP reaches them across that gap (doc/floorplan.rst).

The rest sat at the pin column of one capture macro. The macro's signal pins are 24 nm squares at its edge, and its M4 supply stripes start 24 nm further in. Where the router entered a pin through a via dropped from M5 over the macro, the via's M4 landing reached the stripe::

    violation type: Short
        srcs: net:_0395_ net:VSS
        bbox = (65.9280, 142.0800) - (65.9640, 142.1040) on Layer M4

Which macro it hit changed from run to run (pair 3 of bank 0, then pair 2 of bank 1). Pin columns midway between M5 tracks did not stop it (three markers on one pin). With M5 blocked over each pin column, the pins are entered on M4 from outside and the two layouts since then routed clean. The same change put 1 um between facing pairs and between the trial-log macros, which abutted (DRT-9957).

Clock trees
-----------

The tree builder's buffers belong to no group, and the placer kept them out of every placement region, so the far end's leaf buffers stood 63 to 67 um west of their sinks, and the sixteen capture read buffers hung on the root net, whose slew reached 257 ps. The flow now adds each new buffer to the region it was put in before every legalization, builds the trees of LVT buffers in clusters of 20 um, and gives each scheduled group a trunk beside one tree net and a hub at the group's centre. The write group hangs on the cap_clk pin's net, which makes the cap_clk registers later by the amount the offset needs. The groups are trimmed after setup repair, because repair also moves register clocks: in one trial a repair after the trim raised the core_clk mean by 32 ps and left the trial log 30 ps early.

Results
-------

Clock figures are from scripts/clock_report.py at SS in the func mode (the shift mode gives the same), with placement estimates for the first trial and extracted parasitics for the last.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial (after the tree)
     - last layout (routed)
   * - router markers
     - 1,835
     - 0
   * - core_clk insertion, latest sink
     - 443.5 ps
     - 277.8 ps
   * - core_clk skew among unscheduled sinks
     - 105.9 ps (registers alone)
     - 48.5 ps
   * - hclk skew
     - 66.2 ps
     - 27.8 ps
   * - capture read offset (plan -80 ps)
     - -77.6 ps
     - -71.1 ps
   * - capture write offset (plan -80 ps)
     - -60.6 ps
     - -68.9 ps
   * - trial log offset (plan -60 ps)
     - -57.3 ps
     - -64.8 ps
   * - setup WNS, flow's extraction
     - +14.7 ps (global route)
     - +16.9 ps
   * - hold WNS, flow's extraction
     - +5.2 ps
     - +1.3 ps

The flow's own extraction is not sign-off's; the whole sign-off of this layout is run 005. At the fast corner the offsets shrink to -28.2, -34.4 and -29.2 ps, as the plan expects of offsets built from buffer delay, and hold there is repaired against them.
