Integration notes
=================

asv_top is handed over as one flat hard block with the views below. ``make views`` builds them from a clean checkout after the final stage, and every file is written under ``build/layout``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``5_final.gds``, ``5_final.def``, ``5_final.odb``
     - The capture and trial-log macros are empty cells of their own names, because the kit has an abstract of them but no layout.
   * - abstract
     - ``views/asv_top.lef``
     - Obstructions cover the two rectangles of the L, so the notch stays free for the DSP.
   * - timing models
     - ``views/asv_top_slow.lib``, ``views/asv_top_fast.lib``
     - Functional mode, each corner written in a session of its own. The model's constraints have no driving cell, because the writer would add its delay to every arc. Path exceptions with ``-through`` or ``-to`` are left out of the models, so they can be tighter than the block.
   * - netlist
     - ``views/asv_top.v``
     - Scan chains stitched, fill cells left out.
   * - parasitics
     - ``5_final.spef``
     - One extraction serves both corners, since the platform's rules hold one process model.
   * - constraints
     - ``views/asv_top_func.sdc``, ``views/asv_top_shift.sdc``
     - As sourced by the flow, with the skew schedule built into the tree.

Pins for the DSP
----------------

``1_floorplan_pins.rpt`` lists every pin with its layer and centre, edge by edge, and is the pin order for the DSP owner. The capture bus and ``cap_clk`` are on M6 along the notch's vertical edge (x = 104 um), and the settings port is on M5 and M7 along its horizontal edge (y = 90 um). Pins on both notch edges end 0.1 um short of the edge, so the DSP's wires must reach 0.1 um into the block to meet them. The AHB, scan, ``hclk`` and ``hresetn`` pins are on the far edge (x = 255 um), and ``core_clk`` and ``core_rst_n`` on the bottom edge.

Port budgets in the constraints count from the mean arrival of each clock at the block's registers, so the DSP's timing sees the capture input delay of 400 ps and the settings output delay of 335 ps against that mean. The routed mean latencies at SS are given in doc/clocking.rst.

Power
-----

VDD and VSS are block pins on the M9 mesh. The drop was analysed with bump pads of 16 um on a 50 um pitch for each rail, fed at points every 2 um along the M9 straps under each pad (doc/floorplan.rst, section Bumps). A chip with another bump plan must repeat the analysis, and the block's own drop adds to the chip's.
