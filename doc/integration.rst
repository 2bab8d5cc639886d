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

The signal pins stand on four edges. Every pin is 0.2 um long and on a routing track. The pins on both notch edges end 0.1 um short of the edge, so the DSP's wires must reach 0.1 um into the block to meet them.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - centres (um)
   * - ``cap_data``, ``cap_valid``, ``cap_phase``, ``cap_clk``, ``cap_rst_n`` (521)
     - notch, vertical (x = 104 um)
     - M6
     - x = 103.8, y 91.088 to 168.912
   * - ``coef_data``, ``coef_valid``, ``coef_ready`` (66)
     - notch, horizontal (y = 90 um)
     - M5 and M7 in turn
     - y = 89.8, x 207.324 to 250.640
   * - AHB, scan, ``hclk``, ``hresetn`` (110)
     - far edge (x = 255 um)
     - M4 and M6 in turn
     - x = 254.9, y 2.412 to 87.632
   * - ``core_clk``, ``core_rst_n``
     - bottom edge (y = 0)
     - M5, M7
     - y = 0.1, x 98.988 and 101.008

The section Pin order below lists every pin of the notch edges and the far edge with its layer and centre, upward along the vertical edges and eastward along the horizontal one. It is written by ``scripts/pin_table.py`` from the final DEF, and the committed table comes from run 008. The floorplan check compares it with the pins of the placed DEF and fails on a pin that is missing, extra, moved, on another layer or out of order, so a change of the pin placement must be followed by

.. code-block:: sh

   python3 scripts/pin_table.py build/layout/5_final.def -o doc/dsp_pins.rst

``1_floorplan_pins.rpt``, which the floorplan stage writes, gives the same pins in the same order and also the two bottom-edge pins.

Clock arrival and port budgets
------------------------------

Port budgets count from the mean clock arrival at the block's registers, not from its clock pins. The table gives the routed means of run 008 in mode func (mode shift has the same trees and arrivals). The mean is the sign-off's figure ``clock_arrival_<clock>_func_<corner>_ns``. The offset is read from the items ``port_skew`` of its clocks check, which compare every register that a port reaches with the same mean and give the largest difference.

.. list-table:: mean clock arrival at the registers, run 008
   :header-rows: 1

   * - clock
     - SS (ps)
     - FF (ps)
     - port registers
     - largest offset at SS / FF (ps)
     - sign-off bar (ps)
   * - core_clk
     - 316.9
     - 177.0
     - 77
     - 3.3 / 7.4
     - 37.0
   * - cap_clk
     - 215.2
     - 104.2
     - 520
     - 9.6 / 5.8
     - 57.1
   * - hclk
     - 121.1
     - 67.7
     - 433
     - 3.3 / 2.1
     - 125.0

The capture bus (``cap_data``, ``cap_phase``, ``cap_valid``) must reach the pins at most 400 ps after the cap_clk edge reaches the block's registers at this mean, and must not change before that edge. The settings outputs (``coef_data``, ``coef_valid``) are valid at the pins 335 ps before the next core_clk edge at the mean, and ``coef_ready`` must arrive at most 400 ps after that edge. The AHB inputs and outputs have 1.1 ns each against the hclk mean. A DSP register clocked earlier or later than the block's mean moves its budget by the difference, and the mean moves by 111 ps (cap_clk) and 140 ps (core_clk) between SS and FF. The insertion delay in :doc:`Clocking <clocking>`, section Measured (324.8 ps) is the latest register arrival of core_clk, not the mean. The trees also drive the macros' clock pins, whose loads come from the abstract SRAM views, so these arrivals are estimates.

Settings port and phase requests
--------------------------------

The settings port follows the usual valid/ready rule. Once ``coef_valid`` is high, it and ``coef_data`` hold until a core_clk cycle in which ``coef_ready`` is high, also across a search abort and a settings timeout. Only a core reset drops ``coef_valid``. The DSP tells the two word types apart by bits 63 and 62 (:doc:`Interface <interface>`, section Settings port).

.. list-table::
   :header-rows: 1

   * - ``coef_data[63:62]``
     - word
     - bits 61:0
     - DSP action
   * - 01
     - setting
     - 35:0 the setting (:doc:`Interface <interface>`, section Setting format), 61:36 zero
     - load into the coefficient shadow
   * - 10
     - phase request
     - 5:0 the phase (0 to 63) that the PHY must capture next, 61:6 zero
     - forward to the PHY

Codes 00 and 11 are never sent. A search sends one phase request for every capture that it takes, and arms the capture only after the DSP has taken the request. The PHY then tags its beats with that phase on ``cap_phase``. The capture starts at the first beat with ``cap_valid`` high and ``cap_phase`` equal to the requested phase, and needs 128 such beats in consecutive cap_clk cycles (146 ns). A cycle with ``cap_valid`` low, or a beat with another tag, before the last row restarts it (:doc:`Specification <spec>`, section Capture). A measure sends phase requests only, and a search that ends normally sends one setting word as its last word.

Both waits are limited by the TIMEOUT register, in units of 16 core cycles (0x1000 after reset, 48.5 us). A word that the DSP does not take in time ends the search with RESULT 3 and stays valid on the port, and a capture that does not complete in time ends it with RESULT 2.

Capture clock
-------------

cap_clk is the selected lane's recovered clock, muxed in the PHY, and is asynchronous to core_clk and hclk. The capture domain hands each bank to the core through the arm and done handshake, whose levels pass two-flop synchronizers (:doc:`Specification <spec>`, section Crossings). The block has no clock switch of its own. The specification states no rule for the mux, and the block's constraints and the capture writer's rules imply the following:

- The mux switches without a short pulse. The capture domain, its synchronizers and the macros' write ports are timed only at the 1,142.8 ps period, and nothing in the block guards against a shorter high or low phase.
- cap_clk may stop. A capture then waits for it, and one that does not complete within TIMEOUT ends the search with RESULT 2. A capture reset takes effect only while cap_clk runs, because ``cap_rst_n`` is synchronized to it and the core sees it only through the capture domain.
- The lane changes only while no search or measure runs (STATUS.BUSY is 0). The capture writer cannot tell lanes apart, and a search compares the costs of successive captures, so a change during a search gives a result mixed from two lanes and no error. Where a lane must change during a run, the run is ended first, by CTRL.ABORT (RESULT 4) or by ``cap_rst_n`` held low across the change (RESULT 5).

Resets
------

Each reset is active low and must be held for at least 40 ns while all three clocks run (:doc:`Interface <interface>`, section Resets). The resets may assert and release in any order. The table gives what a reset of one domain alone does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - alone, at the ports
   * - ``core_rst_n``
     - The core domain enters reset two core cycles after the pin falls and leaves it two cycles after the pin rises. ``coef_valid`` falls. The capture in progress is cancelled, and later beats are ignored until the core arms again. A running search or measure ends with RESULT 6. While STATUS.CORE_RESET is 1, START, MEASURE and trial-log reads get ERROR, also a trial-log read that is already waiting. LOG_COUNT, the result registers and the trial log keep their contents. CORE_RESET falls within 8 hclk cycles after the pin rises.
   * - ``cap_rst_n``
     - The capture domain enters reset two cap_clk cycles after the pin falls. ``cap_valid`` is ignored during the reset and a capture in progress is dropped. A running search or measure ends with RESULT 5 and sends no further word, but a word already valid stays until the DSP takes it. START is taken while STATUS.CAP_RESET is 1, and the search then ends with RESULT 5.
   * - ``hresetn``
     - The hclk domain enters reset at the third hclk edge after the pin falls and leaves it at the first edge after the pin rises, so a transfer in the cycle after the release is taken. ``hreadyout`` is high and ``hresp`` low during the reset. STATUS.BUSY and RESULT read 0 after it. The core ends a running search or measure without a settings word, and a word already valid stays on the settings port. START and MEASURE get ERROR until STATUS.CORE_IDLE is 1.

Power
-----

VDD and VSS are block pins on the M9 straps of the grid, which run vertically. No signal pin or wire is above M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width (um)
     - centres (um)
     - length
   * - VDD
     - M9
     - 25
     - 3.9
     - x = 8.08 + 10 k, k = 0 to 24
     - y 1.07 to 89.0, to 169.08 over the capture leg
   * - VSS
     - M9
     - 25
     - 3.9
     - x = 3.08 + 10 k, k = 0 to 24
     - y 1.07 to 89.0, to 168.76 over the capture leg

The static IR drop was analysed with bump pads of 16 um for each rail on a 50 um grid, VDD from (12.5, 12.5) um and VSS moved by 25 um in x and y. Each pad feeds the M9 straps of its net under it at points 2 um apart, and pads in the notch are left out, which gives 248 VDD and 192 VSS points (:doc:`Floorplan <floorplan>`, section Bumps). The analysis holds the supply ideal at these points. On that model run 008 read 2.00% (14 mV) on VDD and 2.32% (16.3 mV) on VSS, within the 3% limit. The analysis adds the specification's macro power to the power that the macros' abstract Liberty views already give (9.12 mW a capture macro against the specification's 3 mW), so these figures are estimates and an upper bound.

The block's drop adds to the chip's drop from its supply to the bumps, so the chip's budget for each rail must leave room for the block's share. A chip with another bump plan must repeat the analysis.

Pin order
---------

Pins of the notch edges and the far edge, from the final DEF of run 008, in order along each edge.

.. include:: dsp_pins.rst
