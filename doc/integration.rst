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
     - Obstructions cover the two rectangles of the L, so the notch stays free for the DSP. On M1 to M9 a band of 1 um inside each notch edge shows the drawn shapes instead, so that the DSP's wires can reach the notch pins.
   * - timing models
     - ``views/asv_top_slow.lib``, ``views/asv_top_fast.lib``
     - Functional mode, each corner written in a session of its own. The model's constraints have no driving cell, because the writer would add its delay to every arc. Path exceptions with ``-through`` or ``-to`` are left out of the models, and none of them touches a port arc. The models' errors and the margin that an integrator must add are given in the section Reading the views back.
   * - netlist
     - ``views/asv_top.v``
     - Scan chains stitched, fill, decap and tap cells left out, proved equal to the RTL.
   * - parasitics
     - ``5_final.spef``
     - One extraction serves both corners, since the platform's rules hold one process model.
   * - constraints
     - ``views/asv_top_func.sdc``, ``views/asv_top_shift.sdc``
     - As sourced by the flow, with the skew schedule built into the tree.

Reading the views back
----------------------

``make views-check`` reads the hand-off views of a build folder back as an integrator would, and rebuilds none of them. It reads ``LAYOUT_DIR`` (``build/layout`` unless given) and writes its own files to ``LAYOUT_DIR/readback``. It exits non-zero when any part misses, and a part that can't run counts as a miss. The three timing sessions of the routed block can run side by side (``make -j 3 views-check``). By default they use ``5_final.spef``, and ``VIEWS_SPEF_SS`` and ``VIEWS_SPEF_FF`` name other parasitics, such as the sign-off's own extraction.

The results below are those of ``make -j 3 views-check`` on the release build of run 009 (commit 8860f8d), read with the sign-off's own extraction of that run. The models and the routed block of run 009 are also byte for byte those of run 008, on which the differences below were traced.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - views
     - read back by
     - result (run 009)
   * - GDS and abstract
     - ``scripts/views_layout.py`` in KLayout. The GDS must have one top cell ``asv_top`` with the abstract's size, and its outline layer must hold the L of ``flow/floorplan_settings.tcl`` (255 x 170 um less the 151 x 80 um notch). The obstructions must cover the L on every layer, except that on M1 to M9 a band of 1 um inside each notch edge shows the drawn shapes, and every drawn shape of the GDS in those bands must be an obstruction or a pin of the abstract. Every pin rectangle of the abstract must be a pin shape of the same box on its layer's pin datatype, with a label of the pin's name, and no pin shape or label may be missing from the abstract. Only ``fakeram_256x64`` and ``fakeregfile_128x64`` may be empty or undefined cells.
     - Passes: 749 of 749 pin rectangles and 701 of 701 pins found, no drawn shape in the notch bands missing from the abstract (2,549 shapes kept there). The two macro cells are referenced but not defined in the GDS.
   * - abstract in the router
     - ``scripts/views_route.tcl`` through the router. ``tests/cases/readback/asv_top_wrapper.v`` places the block as a macro 51.84 um inside a larger die, a whole number of tracks on M3 to M9, and wires all 699 of its signal pins to top-level pins, each group kept to the die edge that faces its block edge. The design is routed globally and in detail on M2 to M7, and must end with no router violation and every net wired.
     - Passes: 699 nets routed with no router violation. The abstract of run 008, which covered the whole L, left 651.
   * - timing models
     - ``scripts/views_model.tcl`` in OpenSTA, once with ``asv_top_slow.lib`` and once with ``asv_top_fast.lib``. The wrapper brings every port of the block out, and ``tests/cases/readback/asv_top_wrapper.sdc`` applies the budgets of ``constraints/func.sdc`` to it. ``scripts/views_block_ports.tcl`` times the routed block with ``views/asv_top.v``, the parasitics and ``constraints/func.sdc`` at the same corner, and ``scripts/views_timing.py`` compares the worst setup and hold slack of every port by the rule below.
     - Fails on 199 output port checks, see below.
   * - exceptions
     - ``scripts/views_timing.py`` lists every exception of ``constraints/func.sdc`` and ``constraints/shift.sdc`` that has ``-to`` or ``-through``, and sorts each port's paths in the block by the clock of the register at their far end. The models' arcs are read from the Liberty files.
     - No exception reaches a port arc, see below.
   * - netlist
     - ``scripts/views_netlist.py`` requires the view to hold exactly the instances of ``5_final.v`` less its fill, decap and tap cells, and its ports to equal the pins of the abstract and of both models in name and direction. The equivalence job then proves the view equal to the RTL, as CI does for ``5_final.v``.
     - Passes: 88,015 instances (87,995 standard cells and 20 macros) and 699 ports, equal to the abstract and both models. The equivalence job proves the view equal to the RTL.
   * - parasitics
     - ``scripts/views_block_ports.tcl`` reads ``5_final.spef`` (or the named parasitics) onto ``views/asv_top.v`` and fails when a driver with loads has no parasitics.
     - 62 drivers have none with the sign-off's parasitics of run 008, and none of them has a load (``htrans[0]`` and unused adder outputs).

Routing to the abstract
~~~~~~~~~~~~~~~~~~~~~~~

The pins on the two notch edges end 0.1 um short of the edge (:doc:`Floorplan <floorplan>`, section Pins). An abstract whose obstructions cover the whole L, as the views of run 008 had, leaves a wire that meets such a pin 0.1 um of obstruction to cross, which the router counts as a short. With that abstract and all 699 ports wired, the router left 651 violations, all at the two notch edges, and OpenROAD's own router stopped at pin access (DRT-0073, no access point for ``u_block/cap_clk``). Obstructions cut back around each notch pin on its own layer still left 32 violations, because within 0.4 um of the horizontal notch edge the block holds M5 and M7 wires that touch no pin.

The abstract therefore shows the drawn shapes in a band of 1 um inside each notch edge on M1 to M9, taken from a second abstract of the same layout with every shape as an obstruction (``scripts/abstract_notch.py``), and covers the rest of the L on every layer. The DSP's wires can then reach the notch pins while keeping their spacing to the block's own wires there. The read-back holds every drawn shape of the GDS in the bands to the abstract, so none is hidden from the integrator.

Port timing
~~~~~~~~~~~

The wrapper gives the model's pins the routed block's own boundary, so that what remains is the model's own error. ``scripts/views_block_ports.tcl`` reads, at each corner, the late and early clock arrival and slew at the first load of each clock port, which include the driving cell and the port's RC, and the wrapper puts them on its clock ports as source latency and input transition. The budgets count from the clock at the reference register near the mean arrival. In the block, ``set_input_delay`` and ``set_output_delay`` with ``-reference_pin`` both take the reference's late arrival for setup and its early arrival for hold. The wrapper gives the inputs a launching virtual clock with these latencies and the outputs a capturing virtual clock with the two swapped, because a capturing clock takes its early latency for setup. Data inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF, as in the block's constraints. Neither side removes clock reconvergence pessimism on a port path. OpenSTA applies none between a reference pin and a register, and every path traced shows 0.000 ps.

The first read-back of run 008 showed larger differences, and most of them came from the wrapper. The paths were traced with ``report_checks -format full_clock_expanded`` on both sides for ``cap_data[10]``, ``cap_data[27]``, ``cap_data[257]``, ``cap_valid``, ``coef_data[17]``, ``coef_data[63]``, ``coef_valid``, ``coef_ready``, ``hrdata[2]``, ``hrdata[8]``, ``hrdata[31]``, ``haddr[13]``, both resets and ``scan_out[1]``, at SS and FF. Each of these paths starts or ends at a flip-flop. The other ports were not traced, so it is not shown that none of the figures below rests on the macros' typical views.

.. list-table:: Causes of the first read-back's differences, run 008
   :header-rows: 1
   :widths: 22 58 20

   * - difference
     - cause, with the traced figures
     - fixed in
   * - capture bus, model +10 to +14 ps on setup and -7 to -10 ps on hold
     - The wrapper's driving cell on ``cap_clk`` saw the model pin's 41.8 to 47.0 fF as one lumped load. It reached the pin at 71.7 ps for setup and 80.1 ps for hold at SS, where the block's clock port has 58.3 ps early and 71.8 ps late. At FF the figures were 33.1 and 36.6 ps against 22.3 and 27.0 ps, a difference of 10.8 and 9.6 ps where the setup and hold slack of ``cap_data[257]`` differed by 10.4 and 10.2 ps.
     - wrapper
   * - settings outputs, model 16 to 30 ps pessimistic
     - The wrapper's capturing clock took the reference's early arrival for setup (293.5 ps at SS) and its late arrival for hold (340.0 ps), the reverse of the block, so every settings output lost the reference's late-to-early spread (46.5 ps at SS and 24.5 ps at FF). This hid early output arcs that are optimistic, see below.
     - wrapper
   * - AHB output setup, model +13.7 ps at SS
     - The same reference error took 17.1 ps off ``hrdata[2]``, and its launching clock reached the pin 4.0 ps early. The model's late arc from the clock pin is 736.3 ps where the block's path is 765.0 ps.
     - wrapper, arc remains
   * - resets, model 70 to 273 ps optimistic
     - A ``set_max_delay -ignore_clock_latency`` bound becomes a setup arc to the model's clock pin, and the arc subtracts the early clock latency from that pin to the synchronizer's first stage (``u_core_reset.stage1``, ``u_cap_reset.stage1``). The wrapper's bound ignores only the latency up to the pin. For ``core_rst_n`` at SS the arc is -186.1 ps, and the block has 54.0 ps of data and 34.2 ps of setup to a register whose early clock arrives 265.6 ps after the port's.
     - cannot be expressed, see the rule

Three differences remain after the fix.

- The early output arcs carry the late clock insertion of the launching register. For ``coef_data[63]`` at SS the model's early arc from the clock pin is 450.7 ps. The block's early path is 412.6 ps, made of 267.3 ps early insertion and 145.3 ps of register and logic, while its late insertion is 307.7 ps, so the model's hold slack is 38.1 ps above the block's, about the clock tree's early-to-late spread of 40.4 ps. The other outputs are optimistic on hold as well but were not traced this far.
- The late arcs of ``hrdata`` are short, so their setup slack at SS is 7.6 to 28.5 ps above the block's. With the flow's extraction on both sides the gap is 18.4 to 35.7 ps, so it does not come from the extraction. Its cause was not found.
- The models are written from the flow's extraction (``5_final.spef``), while the block is signed off on the sign-off's own. Between the two, run 008's port slacks move by up to 12.7 ps (``hrdata`` setup at SS) and the capture bus by -12.4 to +8.4 ps. With the same extraction on both sides the capture bus agrees to within +3.0 and -2.6 ps.

OpenSTA's ``write_timing_model`` was tried on the same block at SS with the sign-off's extraction as a possible replacement. It was 290 to 466 ps optimistic on ``hrdata`` hold and 11 to 63 ps on the hold of every other port, so it was not used.

Comparison rule
~~~~~~~~~~~~~~~

A data port passes when the model's slack is at most 16 ps above the block's at both corners, for setup and for hold. The 16 ps are the 12.7 ps by which the two extractions move a port slack and the 3.0 ps of table interpolation seen on the capture bus. The check also fails a negative model slack, a port timed on one side only, a missing clock or reference arrival, a bounded port without its register, and any line that it can't read.

The reset ports can't be compared directly, because a Liberty setup arc always counts from the cell's clock pin. For each port that is bounded by a maximum delay alone, the block session records the register that the bound ends at and its early clock arrival. The check subtracts that arrival, less the port clock's early arrival, from the model's slack, and then applies the data-port rule. An integrator must take the same latency off the model's slack on each reset port and must add 16 ps of margin to setup and hold on every port.

.. list-table:: Ports against the models after the fix, run 008, in ps (model minus block, largest value over the group)
   :header-rows: 1

   * - port group
     - corner
     - block setup
     - model minus block, setup
     - block hold
     - model minus block, hold
   * - capture bus
     - SS
     - 489.8
     - +6.7
     - 18.6
     - +6.0
   * - capture bus
     - FF
     - 609.1
     - +3.6
     - 5.2
     - +2.6
   * - settings outputs
     - SS
     - 175.0
     - +11.0
     - 123.6
     - +40.2
   * - settings outputs
     - FF
     - 283.7
     - +2.3
     - 57.8
     - +24.4
   * - settings input
     - SS
     - 64.0
     - +9.8
     - 97.2
     - -12.6
   * - settings input
     - FF
     - 198.0
     - +8.7
     - 34.0
     - -10.9
   * - AHB inputs
     - SS
     - 714.1
     - +3.3
     - 38.0
     - -1.7
   * - AHB inputs
     - FF
     - 1018.3
     - +2.6
     - 12.5
     - -2.3
   * - AHB outputs
     - SS
     - 596.4
     - +28.5
     - 176.6
     - +27.7
   * - AHB outputs
     - FF
     - 978.2
     - +12.7
     - 80.9
     - +14.6
   * - scan chain ends
     - SS
     - 198.1
     - +23.5
     - 49.9
     - +47.0
   * - scan chain ends
     - FF
     - 412.2
     - +11.9
     - 15.4
     - +27.8

.. list-table:: Reset ports, run 008, setup in ps
   :header-rows: 1

   * - port
     - corner
     - block slack
     - model slack
     - latency inside the block
     - model minus latency minus block
   * - ``core_rst_n``
     - SS
     - 651.8
     - 926.4
     - 265.6
     - +9.0
   * - ``cap_rst_n``
     - SS
     - 626.9
     - 760.1
     - 134.0
     - -0.9
   * - ``core_rst_n``
     - FF
     - 699.9
     - 857.2
     - 148.7
     - +8.6
   * - ``cap_rst_n``
     - FF
     - 687.4
     - 758.7
     - 70.8
     - +0.6

Run 008's models fail the rule on 199 port checks, all of them outputs: the hold of every settings output at both corners (130), ``hrdata``, ``hreadyout`` and ``hresp`` hold at SS (23), ``hrdata`` setup at SS (28) and ``scan_out`` (18). Every input and both resets pass, and the fast model no longer shows a negative hold slack at the notch (4.0 ps on the capture bus against the block's 5.2 ps). Until the early output arcs are mended in ``flow/views.tcl``, an integrator using these models must add 48 ps to output hold and 29 ps to output setup in place of the 16 ps. The first read-back failed 1,151 checks. The block's figures agree with the sign-off's report of run 008 to 0.3 ps (settings output setup 175.26 ps at SS, capture hold 18.62 ps at SS and 5.24 ps at FF).

The check was seen to fail on bad inputs made from copies of run 008's read-back files. Raising the FF model slack of ``cap_data[0]`` to 16.1 ps above the block added one miss (200), and 15.9 ps added none. A block file without the clock port arrivals failed in ``scripts/views_model.tcl`` and in ``scripts/views_timing.py``, a block file without the ``core_rst_n`` register failed on the reset count, and a misspelt line stopped the comparison with ``line not read``. Model files equal to the block's slacks passed with no miss.

Exceptions and the models
~~~~~~~~~~~~~~~~~~~~~~~~~

No exception in either mode uses ``-through``. The exceptions with ``-to`` are the ten clock-pair exceptions of each mode, a ``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` for each of the pairs core_clk to cap_clk, cap_clk to core_clk, core_clk to hclk, hclk to core_clk and cap_clk to hclk. In the routed block every port that is timed in functional mode reaches registers of its own budget's clock only, including unconstrained and false paths in the search, so none of these exceptions covers a port arc. The search was shown to find a known crossing (cap_clk to core_clk registers). Every arc of both models (1,283 each) relates a port to the clock of its own budget, and no model arc crosses clocks. The exceptions with ``-to`` therefore touch no model arc, and leaving them out of the models changes no port timing.

The exceptions with ``-from`` a reset port alone are kept in the models as setup arcs without hold arcs. Each such arc is optimistic by the clock latency inside the block to the synchronizer, which the models can't express, and the comparison rule above takes that latency off.

In shift mode the read-back session finds no path to ``scan_out[0]`` to ``scan_out[4]``, because no rising clock edge passes the four replica clock gates (``ICGx1_ASAP7_75t_R``). In the kit's library the gate has an unconditional arc from ``CLK`` to ``GCLK`` with both edges and a falling-edge arc with the condition ``ENA + !ENA * SE``. With ``scan_mode`` held at 1 that condition is true, and OpenSTA then disables the unconditional arc, so only the falling edge reaches the gated registers. The sign-off reads copies of the sequential libraries in which that condition is removed, and so it times these ports. This is a property of the kit's library and not of the session, which is left as it is. The five ports, and every register behind the replica clock gates, are unchecked in shift mode, and no model of shift mode is handed over.

What was not read back
~~~~~~~~~~~~~~~~~~~~~~

- The SDC views (``views/asv_top_func.sdc``, ``views/asv_top_shift.sdc``) were read only by eye. They fix each budget's reference register as the writing session chose it, merge the exceptions into fewer commands and keep none of the written reasons of ``constraints/``.
- The GDS was not run through DRC or LVS here, and the macro cells in it are empty. The sign-off's drc and lvs checks read the block's GDS.
- Shift-mode timing of the models, since none is handed over.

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
