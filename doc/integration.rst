Integration notes
=================

asv_top is handed over as one flat hard block with the views below. ``make views`` builds them from a clean checkout after the final stage, and every file is written under ``build/layout``. The abstract, the timing models and the written constraints are also committed under ``views/``, and the sign-off's rebuilt check proves the committed files equal to the ones that a release run builds.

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
     - ``views/asv_top_func_SS.lib``, ``views/asv_top_func_FF.lib``, ``views/asv_top_shift_SS.lib``, ``views/asv_top_shift_FF.lib``
     - One model of each mode and corner, characterized on the routed block (section Timing models). The arcs hold the block's 5% on-chip variation and the macros' 10%, and no clock uncertainty.
   * - netlist
     - ``views/asv_top.v``
     - Scan chains stitched, fill, decap and tap cells left out, proved equal to the RTL.
   * - parasitics
     - ``5_final.spef``
     - OpenROAD's extraction with the platform's rules and via resistances, equal to the sign-off's own extraction of the same layout (section Extraction). One extraction serves both corners, since the platform's rules hold one process model.
   * - constraints
     - ``views/asv_top_func.sdc``, ``views/asv_top_shift.sdc``
     - As sourced by the flow, with the skew schedule built into the tree.

Release 1.3
-----------

Release 1.3 is the block of release 1.2 with the phase wrap (:doc:`spec`, section Phase wrap), made as a functional ECO on the routed database (configuration ``asv_top_eco1``, build folder ``build/asv_top_eco1``, ``make ECO=1``). Its views were built by ``make ECO=1 views`` at commit 0897525, the last at which the ECO's round is part of the build, and are committed under ``views/asv_top_eco1``. The views of release 1.2's block stay under ``views/``. The 1.5 GHz grade's views under ``views/asv_top_1500`` and revision B's under ``views/asv_top_b`` are those of release 1.5, which carries the mended result crossing (:doc:`spec`, section Crossings).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 against release 1.2
   * - pins, pin shapes, pin order for the DSP, outline
     - unchanged (the sign-off's frozen check; the floorplan check's pin table, 697 pins, 0 moved)
   * - abstract ``asv_top.lef``
     - unchanged, byte for byte, since the change adds no shape in the bands beside the notch
   * - written constraints
     - unchanged, byte for byte
   * - register map
     - AXIS 0 bit 31 is WRAP, and ID reads version 2 (:doc:`interface`)
   * - netlist
     - 47 cells added (two scan flops, ``u_ahb.axis_wrap`` on hclk and ``u_search.phase_wrap`` on core_clk, and 45 gates), none removed or moved. hclk's scan chain (``scan_in[7]`` to ``scan_out[7]``) and core_clk chain 3 are each one flop longer
   * - timing models
     - rebuilt on the ECO's layout (run 021). At SS the ``hrdata`` outputs are 2.6 to 141 ps later: bits 31 and 5 pass through the patch's read-back gates (141.0 and 128.2 ps), and the other bits carry the patch's extra load on the ``data_index`` register outputs. ``hwdata[31]`` gains up to 50.9 ps of setup to WRAP. Every other arc moves by less than 5.3 ps. The read-back passes with 0 missed (largest model slack above the block's +0.96 ps on hold, +0.11 ps on setup)
   * - clock arrivals
     - core_clk and cap_clk as in release 1.2 (mean of the unscheduled sinks 316.7 and 215.2 ps at SS). hclk's mean arrival is 0.9 ps later (122.0 against 121.1 ps), since its leaf carries one more flop

Revision B
----------

Revision B (release 1.4, configuration ``asv_top_b``, build folder ``build/asv_top_b``, ``make REV=B``) has release 1.3's function and register map, and is laid out again from the synthesis of the patched RTL with the block's floorplan, pins, macros, grid, regions, clock structure and skew schedule, and groups of spare cells over the rows (:doc:`floorplan`, section Spare groups). Its views are built by ``make REV=B views`` and committed under ``views/asv_top_b``, with the spare list as placed (``spares.tsv``: name, group, kind, master, place in database units, orientation and the clock of each spare flop). The views of releases 1.2 and 1.3 stay where they are.

.. list-table::
   :header-rows: 1

   * - item
     - revision B against release 1.2
   * - pins, pin shapes, pin order for the DSP, outline
     - unchanged (the abstract's size and pins byte for byte; the floorplan check's pin table, 697 pins, 0 moved)
   * - abstract ``asv_top.lef``
     - equal to release 1.2's up to its obstructions. The 1 um bands inside the notch edges show the drawn shapes of a new placement, 3,568 rectangles against 2,573, among them 12 spare groups in the top row of the replica leg under the notch edge, where grid points half a pitch inside the notch moved
   * - written constraints
     - unchanged, byte for byte
   * - register map
     - release 1.3's (:doc:`interface`), ID version 2
   * - netlist
     - a fresh synthesis of the patched RTL and a new layout: 91,406 placed standard cells against 87,995, 3,075 of them spares. Chains 0 to 5 (core_clk) hold 2,097 to 2,102 flops, chain 6 (cap_clk) 543 and chain 7 (hclk) 458, the spare flops included
   * - timing models
     - rebuilt on revision B's layout. Every arc moves with the new placement: at SS the largest table changes are on ``hwrite`` (setup, up to 120.6 ps), ``hrdata`` (-89.7 to +74.4 ps), ``scan_out`` (-85.9 to +51.9 ps), ``hwdata`` (-78.1 to +65.1 ps), ``cap_data`` (-60.4 to +44.6 ps) and ``coef_data`` (-28.1 to +59.3 ps), from ``scripts/model_compare.py`` over all table points. The read-back holds the models to the block's own port timing (run 025)
   * - clock arrivals at SS (mean of the unscheduled sinks)
     - core_clk 326.4 ps against 316.7, cap_clk 216.8 against 215.2, hclk 121.7 against 121.1 (the clock report's mean of the unscheduled sinks, spare flops included). At FF core_clk 183.1, cap_clk 109.7 and hclk 67.6 ps

Release 1.5 lays revision B out again from the synthesis of the mended RTL (:doc:`spec`, section Crossings, and run 028). The pins, pin order and outline, the abstract's size and pins and both written constraints files are unchanged, the constraints byte for byte, and the abstract's obstructions follow the new placement. The netlist holds 91,492 placed standard cells, 3,075 of them spares, in chains of 2,100 and 2,101 flops on core_clk, 543 on cap_clk and 460 on hclk, and the models are characterized on the new layout. The read-back of release 1.5's views misses no check, with the largest model slack 1.03 ps above the block's on hold and 0.12 ps on setup (run 030). The table above compares release 1.4 with release 1.2.

A later change that fits the spares is made in the metal layers alone. Each group holds one scan flop, two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2, two x2 buffers, a hold delay cell and its two ties. A change lifts a spare's input from its tie and wires it, and takes its open output to the new loads. A spare flop already has its clock from an ungated leaf of its neighbourhood's clock and sits in a scan chain of that domain, so only its D is rewired and its QN gains the new loads beside its chain link. Such a change leaves the base layers, the clock tree and the chains as they are, and is planned and reviewed in the next release with the sign-off's frozen check keeping the base layers.

Extraction
----------

The hand-off parasitics are those of the final stage (``flow/extract.tcl``), which extracts the routed DEF with the platform's extraction rules and gives each cut layer the platform's via resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). Its SPEF equals the sign-off's ``SS.spef`` of the same layout byte for byte apart from the date line, so every port slack and every path class of the runs reads the same on both (run 010).

Up to run 009 the router's own extraction wrote the hand-off parasitics. ``scripts/spef_compare.py`` compared it with the sign-off's on the routed layout of run 009, and ``scripts/net_layers.tcl`` gave each net's routed length by layer and its vias.

.. list-table:: The router's extraction against the sign-off's, run 009 layout
   :header-rows: 1

   * - net
     - kind and routing
     - total capacitance (fF), router / sign-off
     - coupling (fF), router / sign-off
     - resistance to the farthest load (ohm), router / sign-off
   * - ``_1534_``
     - capture write data into ``g_bank[1].g_macro[2]``, 53.6 um on M2 to M7, 17 cuts
     - 10.19 / 9.78
     - 4.64 / 5.65
     - 948.8 / 958.8
   * - ``net976``
     - replay read address to capture macros in both banks, 151 um on M3 to M7, 39 cuts
     - 26.79 / 25.69
     - 11.04 / 12.97
     - 1389.4 / 1399.9
   * - ``clknet_2_1__f_core_clk``
     - core_clk tree, 205 um on M2 to M7, 39 cuts
     - 27.42 / 26.61
     - 1.55 / 2.17
     - 1431.4 / 1438.5
   * - ``clknet_0_cap_clk``
     - cap_clk tree root, 280 um on M2 to M7, 64 cuts
     - 37.58 / 36.99
     - 5.74 / 6.38
     - 1297.6 / 1306.7
   * - ``cap_data[149]``
     - capture bus port net, 6 um on M2 to M6, 5 cuts
     - 0.98 / 0.90
     - 0.13 / 0.47
     - 215.5 / 215.4
   * - ``_0051_``
     - local net, 10 um on M2 to M4, 6 cuts
     - 1.20 / 1.08
     - 0.00 / 0.05
     - 297.1 / 299.9

Over all 95,323 nets the router's extraction gave 90.16 pF against 80.84 pF, a median of 16% more capacitance a net (10% of nets 31% more or above), and a median of 2% less resistance. The difference is in the capacitance model: the two short nets are 9 and 11% high, the four long ones 1.6 to 4.3%, and the router keeps as coupling only a small share of what the sign-off keeps (a median share of 0% against 42%). The resistances agree to 1%, because the router applies via resistances of its own that lie close to the platform's. Without via resistance the sign-off's extractor gives ``_0051_`` 200.0 ohm instead of 299.9 (six cuts of 17.2 ohm), a median of 65% less resistance a net. M8 and M9 carry no signal wire, so their layer resistance does not enter the signal parasitics. The router's extraction could not be brought closer: cut resistances set on the technology layers and its coupling threshold, coupling reach, context depth and resistance limit left its SPEF unchanged byte for byte (tools/README.rst).

With the router's parasitics, OpenROAD's timer put the worst setup slack in func at SS at 19.56 ps against the sign-off's 24.88 ps, and the worst hold slack at FF at 6.52 ps against 5.24 ps. With the flow's present parasitics the worst-path reports of ``make worst-paths`` equal those on the sign-off's parasitics in every class, at both corners and in both modes (run 010).

Timing models
-------------

The layout tool's model writer was replaced, because its models of run 009 were optimistic at the ports in two ways that no option changes. Its early clock-to-output arcs carry the late clock insertion of the launching register: for ``coef_data[63]`` at SS its early arc from the clock pin is 450.7 ps, where the block's early path is 412.6 ps (267.3 ps of early insertion and 145.3 ps of register and logic) and its late insertion is 307.7 ps. Its clock-to-output arcs also leave out the timing derates. Written once with the constraints and once with every derate set to 1.0, its two models of the same layout differ on every input and clock pin and on none of the 107 output pins. The late output arcs therefore lack the 5% late derate, which is about 36 ps on the 765.0 ps from the clock pin to ``hrdata[2]`` at SS (the traced path runs from ``u_ahb.data_index[1]`` through eight cells), and the early ones keep 5% that the early derate takes off.

``scripts/model_characterize.tcl`` characterizes the routed block in OpenSTA instead, one session for each mode and corner, each session reading only its own corner's libraries (with several corners loaded in one session, a fast view can take the slow clock-to-output and hide hold misses at the top, as 'signoff help closing', section asap7 at 20,000 cells and more, now warns), with ``views/asv_top.v``, the flow's parasitics and the mode's constraints. The constraints are read with their port commands caught, so that each port's budget clock is known, and each port is then timed from or to its clock's ideal edge with no latency, no driving cell, no load of its own and no clock uncertainty. The constraints' set_driving_cell lines are caught and dropped, so no arc carries the clock port's driver (the same notes warn of about 25 ps on every arc when a model is written from an SDC with a driving cell). The read-back sessions of the block likewise load one corner each. The session steps every clock pin's transition over 10, 25, 40, 60, 90, 130, 190 and 260 ps, every data input's transition over 4, 8, 15, 30 and 60 ps, and every output's load over 1, 2, 4, 10 and 25 fF. At each point an input's setup constraint is the clock period less its worst setup slack, its hold constraint is the negative of its worst hold slack, an output's late delay is the period less its worst setup slack and its early delay is its worst hold slack, each for a rising and a falling data edge. ``scripts/model_liberty.py`` writes these as Liberty tables. An output has a late and an early rising-edge arc side by side, so that a maximum analysis takes the late one and a minimum analysis the early one. An input pin's capacitance is its port net's total capacitance, and an output pin's is zero, because its tables are indexed by the load outside the block.

A port load set after the first timing update drops the port net's parasitics in OpenSTA (the net then reads 0 fF of wire), so the session reads the SPEF again after each change of load. A port that reaches no cell (``htrans[0]``) gets no arc, and the ports held by case analysis (``scan_en``, and ``scan_mode`` in functional mode) get none either.

The reset ports are bounded by a ``set_max_delay -ignore_clock_latency`` alone. Their models have a setup arc to the clock of the synchronizer that they reach, which is the true setup constraint from the clock pin, and no hold arc, since the constraints give the resets no hold relation. A top that times a reset with the block's own bound must add the block's clock latency to that synchronizer, which the read-back lists.

Reading the views back
----------------------

``make views-check`` reads the hand-off views of a build folder back as an integrator would, and rebuilds none of them. It reads ``LAYOUT_DIR`` (``build/layout`` unless given) and writes its own files to ``LAYOUT_DIR/readback``. It exits non-zero when any part misses, and a part that can't run counts as a miss. The four timing sessions of the routed block can run side by side (``make -j 4 views-check``). ``make signoff`` runs it after the sign-off. By default the sessions use ``5_final.spef``, and ``VIEWS_SPEF_SS`` and ``VIEWS_SPEF_FF`` name other parasitics.

The results below are those of ``make -j 4 views-check`` at commit 1d46220 on the release build of run 010, whose views were built at commit af37d1d from run 009's layout. The same read-back of the working build gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - views
     - read back by
     - result (run 010)
   * - GDS and abstract
     - ``scripts/views_layout.py`` in KLayout. The GDS must have one top cell ``asv_top`` with the abstract's size, and its outline layer must hold the L of ``flow/floorplan_settings.tcl`` (255 x 170 um less the 151 x 80 um notch). The obstructions must cover the L on every layer, except that on M1 to M9 a band of 1 um inside each notch edge shows the drawn shapes, and every drawn shape of the GDS in those bands must be an obstruction or a pin of the abstract. Every pin rectangle of the abstract must be a pin shape of the same box on its layer's pin datatype, with a label of the pin's name, and no pin shape or label may be missing from the abstract. Only ``fakeram_256x64`` and ``fakeregfile_128x64`` may be empty or undefined cells.
     - Passes: 749 of 749 pin rectangles and 701 of 701 pins found, no drawn shape in the notch bands missing from the abstract (2,549 shapes kept there). The two macro cells are referenced but not defined in the GDS.
   * - abstract in the router
     - ``scripts/views_route.tcl`` through the router. ``tests/cases/readback/asv_top_wrapper.v`` places the block as a macro 51.84 um inside a larger die, a whole number of tracks on M3 to M9, and wires all 699 of its signal pins to top-level pins, each group kept to the die edge that faces its block edge. The design is routed globally and in detail on M2 to M7, and must end with no router violation and every net wired.
     - Passes: 699 nets routed with no router violation.
   * - timing models
     - ``scripts/views_model.tcl`` in OpenSTA, once for each model. The wrapper brings every port of the block out, and ``tests/cases/readback/asv_top_wrapper_func.sdc`` and ``asv_top_wrapper_shift.sdc`` apply the budgets of the mode's constraints to it. ``scripts/views_block_ports.tcl`` times the routed block with ``views/asv_top.v``, the parasitics and the mode's constraints at the same corner, and ``scripts/views_timing.py`` compares the worst setup and hold slack of every port by the rule below.
     - Passes in both modes at SS and FF: no port check misses, see below.
   * - exceptions
     - ``scripts/views_timing.py`` lists every exception of ``constraints/func.sdc`` and ``constraints/shift.sdc`` that has ``-to`` or ``-through``, and sorts each port's paths in the block by the clock of the register at their far end. An exception whose ``-from`` and ``-to`` both name cells is listed without a search, because no port path starts or ends at a cell. The models' arcs are read from the Liberty files.
     - No exception reaches a port arc, see below.
   * - netlist
     - ``scripts/views_netlist.py`` requires the view to hold exactly the instances of ``5_final.v`` less its fill, decap and tap cells, and its ports to equal the pins of the abstract and of the four models in name and direction. The equivalence job then proves the view equal to the RTL, as CI does for ``5_final.v``.
     - Passes: 88,015 instances (87,995 standard cells and 20 macros) and 699 ports, equal to the abstract and the models. The equivalence job proves the view equal to the RTL.
   * - parasitics
     - ``scripts/views_block_ports.tcl`` reads ``5_final.spef`` (or the named parasitics) onto ``views/asv_top.v`` and fails when a driver with loads has no parasitics.
     - Drivers without parasitics have no load (``htrans[0]`` and unused adder outputs).

Routing to the abstract
~~~~~~~~~~~~~~~~~~~~~~~

The pins on the two notch edges end 0.1 um short of the edge (:doc:`Floorplan <floorplan>`, section Pins). An abstract whose obstructions cover the whole L, as the views of run 008 had, leaves a wire that meets such a pin 0.1 um of obstruction to cross, which the router counts as a short. With that abstract and all 699 ports wired, the router left 651 violations, all at the two notch edges, and OpenROAD's own router stopped at pin access (DRT-0073, no access point for ``u_block/cap_clk``). Obstructions cut back around each notch pin on its own layer still left 32 violations, because within 0.4 um of the horizontal notch edge the block holds M5 and M7 wires that touch no pin.

The abstract therefore shows the drawn shapes in a band of 1 um inside each notch edge on M1 to M9, taken from a second abstract of the same layout with every shape as an obstruction (``scripts/abstract_notch.py``), and covers the rest of the L on every layer. The DSP's wires can then reach the notch pins while keeping their spacing to the block's own wires there. The read-back holds every drawn shape of the GDS in the bands to the abstract, so none is hidden from the integrator.

Port timing
~~~~~~~~~~~

The wrapper gives the model's pins the routed block's own boundary, so that what remains is the model's own error. The block's budgets count from the clock at a reference register near the mean arrival. In the block, ``set_input_delay`` and ``set_output_delay`` with ``-reference_pin`` both take the reference's late arrival for setup and its early arrival for hold. The wrapper gives the inputs a launching virtual clock with these latencies and the outputs a capturing virtual clock with the two swapped, because a capturing clock takes its early latency for setup. Data inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF, as in the block's constraints. Neither side removes clock reconvergence pessimism on a port path.

Each clock reaches the model's pin at the block's own port slew. Its arrival there needs a derivation, because OpenSTA puts the delay of a port's driving cell on the wire arcs from the port, so the block's clock port itself reads no arrival. The characterization records, at every clock-pin transition, the clock's arrival from the ideal edge at one register near the mean arrival. The block session reads the same register's late and early arrival with the driving cell, and the wrapper gives the model's pin the difference, taken at the port's slew (for cap_clk at SS, 70.2 ps late and 57.5 ps early). The difference holds the driving cell and the way that its waveform into the port net's RC differs from an ideal ramp. Taken instead as the arrival at the port net's first load less the ramp's wire delay, core_clk's arrival at SS would be 3.4 ps later (25.8 against 22.4 ps), because the two waveforms reach the tree's first buffer with different slews.

A top that drives the model's clock pin through its own cell sees the pin's total capacitance as one lumped load. In a trial with the first characterization of run 010 and ``BUFx4_ASAP7_75t_R`` on the model's clock pins, the wrapper read the capture bus up to 20.3 ps optimistic on setup at SS and 14.1 ps at FF, because the cap_clk port net is 45.6 fF of RC that reaches the capture macros unbuffered, and the lumped load makes the driver slower than the shielded net does. That trial was not repeated with the final models, and its output figures are void, since that characterization had lost the output nets' parasitics. Where cap_clk is driven by a cell, an integrator must allow for this, for example by giving the model's cap_clk pin the arrival above.

Comparison rule
~~~~~~~~~~~~~~~

A data port passes when, in each handed-over mode at SS and FF, the model's setup and hold slack lies at most 3 ps above the block's and at most 10 ps below it. The 3 ps are for the tables' interpolation and the 10 ps for the lumped pin loads. The check also fails a negative model slack, a port timed on one side only, a missing clock or reference arrival, a bounded port without its register, and any line that it can't read.

The reset ports can't be compared directly, because a Liberty setup arc always counts from the cell's clock pin while the block's bound ignores the clock latency. For each port that is bounded by a maximum delay alone, the block session records the register that the bound ends at and its early clock arrival. The check subtracts that arrival, less the early arrival that the wrapper gives the model's clock pin, from the model's slack, and then applies the data-port rule.

.. list-table:: Ports against the models, run 010, in ps (worst slack of the group, and the model minus the block, largest and smallest over the group)
   :header-rows: 1

   * - port group
     - view
     - block setup
     - model minus block, setup
     - block hold
     - model minus block, hold
   * - capture bus
     - func SS
     - 489.8
     - +0.1 to -0.1
     - 18.6
     - +0.7 to +0.5
   * - capture bus
     - func FF
     - 609.1
     - +0.0 to -0.1
     - 5.2
     - +0.3 to +0.2
   * - settings outputs
     - func SS
     - 175.0
     - -0.0
     - 123.6
     - +0.0
   * - settings outputs
     - func FF
     - 283.7
     - +0.0
     - 57.8
     - -0.0
   * - settings input
     - func SS
     - 64.0
     - +0.0
     - 97.2
     - +0.5
   * - settings input
     - func FF
     - 198.0
     - -0.0
     - 34.0
     - +0.2
   * - AHB inputs
     - func SS
     - 714.1
     - +0.0
     - 38.0
     - +0.7 to +0.5
   * - AHB inputs
     - func FF
     - 1018.3
     - +0.0
     - 12.5
     - +0.3 to +0.2
   * - AHB outputs
     - func SS
     - 596.4
     - -0.0
     - 176.6
     - +0.0
   * - AHB outputs
     - func FF
     - 978.2
     - +0.0
     - 80.9
     - +0.0
   * - scan chain ends
     - func SS
     - 198.1
     - +0.0 to -0.1
     - 49.9
     - +1.0 to -0.0
   * - scan chain ends
     - func FF
     - 412.2
     - +0.0 to -0.1
     - 15.4
     - +0.5 to -0.0
   * - capture bus
     - shift SS
     - 4347.0
     - +0.1 to -0.1
     - 18.6
     - +0.7 to +0.5
   * - settings outputs
     - shift SS
     - 4432.5
     - -0.0
     - 121.9
     - +0.0
   * - settings input
     - shift SS
     - 4325.1
     - +0.0
     - 98.9
     - +0.5
   * - scan chain ends
     - shift SS
     - 3555.6
     - +0.0 to -0.1
     - 49.9
     - +1.0 to -0.0
   * - capture bus
     - shift FF
     - 4466.3
     - +0.0 to -0.1
     - 5.2
     - +0.3 to +0.2
   * - settings outputs
     - shift FF
     - 4543.5
     - +0.0
     - 54.5
     - -0.0
   * - settings input
     - shift FF
     - 4456.8
     - -0.0
     - 37.3
     - +0.2
   * - scan chain ends
     - shift FF
     - 3765.1
     - +0.0 to -0.1
     - 15.4
     - +0.5 to -0.0

In shift mode the AHB ports and the resets read as in functional mode. Every reset check agrees to 0.0 ps once the latency is taken off (core_rst_n 274.6 ps at SS and 156.3 ps at FF, cap_rst_n 134.8 and 71.9 ps).

Every one of the 5,536 port checks passes. The largest model slack above the block's is +0.96 ps on hold (``scan_in[6]`` in shift mode at SS) and +0.11 ps on setup, and the lowest is -0.09 ps, so an integrator needs no margin beyond the rule. In shift mode the block's budgets keep the reference registers that the constraints chose while ``scan_mode`` was held at 1. A first read-back chose them again after releasing ``scan_mode`` and took another core_clk register in shift mode, 3.27 ps earlier at FF, which put 71 hold checks of the core_clk outputs 3.3 ps above the block until the block session was mended.

The check was seen to fail on bad inputs made from copies of run 010's read-back files, which pass unchanged: the FF model's hold slack of ``cap_data[0]`` raised to 3.1 ps above the block's gave one miss, and 2.9 ps none, and its setup slack lowered to 10.1 ps below the block's gave one miss, and 9.9 ps none.

Exceptions and the models
~~~~~~~~~~~~~~~~~~~~~~~~~

No exception in either mode uses ``-through``. The exceptions with ``-to`` are the ten clock-pair exceptions of each mode, a ``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` for each of the pairs core_clk to cap_clk, cap_clk to core_clk, core_clk to hclk, hclk to core_clk and cap_clk to hclk. In the routed block every port that is timed reaches registers of its own budget's clock only, including unconstrained and false paths in the search, so none of these exceptions covers a port arc. The search was shown to find a known crossing (cap_clk to core_clk registers). Every arc of the four models (1,277 each) relates a port to the clock of its own budget, and no model arc crosses clocks.

The replica clock gates (``ICGx1_ASAP7_75t_R``) take ``scan_mode`` as their test enable. In the kit's library the gate has an unconditional arc from ``CLK`` to ``GCLK`` with both edges and a falling-edge arc with the condition ``ENA + !ENA * SE``. With ``scan_mode`` held at 1, as the shift constraints hold it, that condition is true and OpenSTA disables the unconditional arc, so no rising edge reaches the registers behind the gates and ``scan_out[0]`` to ``scan_out[4]`` are left untimed. The sign-off reads copies of the sequential libraries in which that condition is removed. The characterization and the block's read-back session therefore read the shift constraints and then release the case analysis on ``scan_mode``, which drives only these gates' test enable, so that every scan register is timed. The shift models so carry arcs for all eight scan outputs. An integrator who times the block flat in shift mode with the kit's library must do the same, or use library copies without the condition. With the models, the top can hold ``scan_mode`` at 1, because no model arc starts or ends at that pin.

What was not read back
~~~~~~~~~~~~~~~~~~~~~~

- The SDC views (``views/asv_top_func.sdc``, ``views/asv_top_shift.sdc``) were read only by eye. They count each port budget from the clock's edge with no ``-reference_pin``, because the session that writes them has ideal clocks, so the reference register of ``constraints/`` is lost and an integrator must add the clock arrival at the reference (section Clock arrival and port budgets) to each budget. They also merge the exceptions into fewer commands and keep none of the written reasons of ``constraints/``. This was found while the grade's views were made and has not been mended.
- The GDS was not run through DRC or LVS here, and the macro cells in it are empty. The sign-off's drc and lvs checks read the block's GDS.
- The models were read back in OpenSTA only, with the constraints' driving cell and load. Other drivers and loads are covered by the tables' range, not by a read-back.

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

Each reset is active low and must be held for at least 40 ns while all three clocks run (:doc:`Interface <interface>`, section Resets, which also gives how soon STATUS follows each reset pin). The resets may assert and release in any order. The table gives what a reset of one domain alone does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - alone, at the ports
   * - ``core_rst_n``
     - The core domain enters reset two core cycles after the pin falls and leaves it two cycles after the pin rises. ``coef_valid`` falls. The capture in progress is cancelled, and later beats are ignored until the core arms again. A running search or measure ends with RESULT 6. While STATUS.CORE_RESET is 1, START, MEASURE and trial-log reads get ERROR, also a trial-log read that is already waiting. LOG_COUNT, the result registers and the trial log keep their contents.
   * - ``cap_rst_n``
     - The capture domain enters reset two cap_clk cycles after the pin falls. ``cap_valid`` is ignored during the reset and a capture in progress is dropped. A running search or measure ends with RESULT 5 and sends no further word, but a word already valid stays until the DSP takes it. START is taken while STATUS.CAP_RESET is 1, and the search then ends with RESULT 5.
   * - ``hresetn``
     - The hclk domain enters reset at the third hclk edge after the pin falls and leaves it at the first edge after the pin rises, so a transfer in the cycle after the release is taken. ``hreadyout`` is high and ``hresp`` low during the reset. STATUS.BUSY, RESULT, RESULT_SETTING, RESULT_PHASE_H1, RESULT_COST, LOG_COUNT and PASS_CYCLES read 0 after it. The core ends a running search or measure without a settings word, and a word already valid stays on the settings port. START and MEASURE get ERROR until STATUS.CORE_IDLE is 1.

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

1.5 GHz grade
-------------

The grade ``asv_top_1500`` (:doc:`Clocking <clocking>`, section 1.5 GHz grade) is handed over with views of its own, of the same kinds and file names as the block's. ``make views GRADE=1500`` builds them under ``build/asv_top_1500/layout/views``, the abstract, the timing models and the written constraints are committed under ``views/asv_top_1500/``, and the rebuilt check of ``signoff/asv_top_1500.toml`` proves the committed files equal to the ones just built. ``make views-check GRADE=1500`` reads them back by the block's rules and comparison rule, with the wrapper's functional constraints taking the grade's period from ``ASV_GRADE``. Both grades describe a cell named ``asv_top``, so a chip reads the views of one grade only.

The figures of this section come from the grade's routed layout t2 of run 014, before the grade's sign-off. The views were built and read back with ``make views views-check GRADE=1500`` on a copy of that layout, and the clock figures are those of the sign-off's clocks check on the same layout. The clock arrivals rest on the loads that the abstract SRAM views give the macros' clock pins, and the SLVT and hold-buffer counts on repairs timed with those views, so these figures are estimates.

Release 1.5 lays the grade out again from the mended RTL (run 028). The abstract keeps its size and pins, the shift constraints are byte for byte the same, and the functional constraints differ only in the names that synthesis gives four registers of the occupancy limit's path. The mean clock arrivals at SS are 293.5 ps on core_clk, 198.2 ps on cap_clk and 109.5 ps on hclk, and 174.3 ps on core_clk at FF (run 029). The read-back of its views misses no check, with the largest model slack 1.03 ps above the block's on hold and 0.13 ps on setup (run 030). The tables below keep the figures of run 014.

What differs from the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - block
     - grade
   * - core_clk period
     - 740.7 ps
     - 666.6 ps
   * - bound of the resets and of the crossings core_clk to cap_clk, cap_clk to core_clk and core_clk to hclk
     - 740 ps
     - 666 ps
   * - bound of the crossing hclk to core_clk
     - 1,480 ps
     - 1,332 ps
   * - occupancy limit
     - one cycle
     - a two-cycle setup path between its operand and product registers, which reaches no port
   * - clock port nets
     - core_clk and hclk reach a root buffer placed by the tree builder, up to 99 um from the pin, and cap_clk's net also carries the eight capture write buffers (45.6 fF at SS)
     - each clock port drives one ``BUFx16f_ASAP7_75t_L`` root 2.3 to 4.9 um from its pin (2.5 to 2.8 fF at SS)
   * - standard cells (estimate)
     - 87,995, of which no SLVT cell
     - 93,622, of which 5,758 SLVT (6.15%)
   * - hold buffers (estimate)
     - 1,678, 1.01% of cell area
     - 1,837, 1.04% of cell area

cap_clk, hclk, the shift mode, the uncertainties, the derates and every port budget are the block's. The written functional constraints (``views/asv_top_1500/asv_top_func.sdc``) carry the grade's period and bounds and the two-cycle path, and the shift constraints equal the block's apart from their first line.

Ports and budgets
~~~~~~~~~~~~~~~~~

The grade has the block's 699 signal ports with the same names and directions. Its pins are the block's, because the pin sections of the two final DEFs are equal line for line, so the sections Pins for the DSP and Pin order hold for both grades. The budgets at the pins are unchanged. What changes is the time that the block keeps behind the budgets that count from core_clk, which is 74.1 ps shorter.

.. list-table:: Functional budgets and the worst port slack of the block and the grade (setup at SS, hold at FF, in ps)
   :header-rows: 1
   :widths: 22 10 20 12 12 12 12

   * - ports
     - clock
     - budget at the pins
     - block setup
     - grade setup
     - block hold
     - grade hold
   * - ``cap_data``, ``cap_phase``, ``cap_valid``
     - cap_clk
     - input, 400 after the edge
     - 489.8
     - 528.6
     - 5.2
     - 4.2
   * - ``coef_data``, ``coef_valid``
     - core_clk
     - output, valid 335 before the next edge
     - 175.0
     - 106.9
     - 57.8
     - 54.5
   * - ``coef_ready``
     - core_clk
     - input, 400 after the edge
     - 64.0
     - 28.5
     - 34.0
     - 20.9
   * - AHB inputs
     - hclk
     - input, 1,100 after the edge
     - 714.1
     - 661.2
     - 12.5
     - 13.2
   * - AHB outputs
     - hclk
     - output, valid 1,100 before the next edge
     - 596.4
     - 538.6
     - 80.9
     - 78.3
   * - ``scan_in``, ``scan_out``
     - by chain
     - input 100 after the edge, output valid 100 before the next edge
     - 198.1
     - 179.8
     - 15.4
     - 19.6
   * - ``core_rst_n``, ``cap_rst_n``
     - none
     - to the first synchronizer flop, 740 in the block, 666 in the grade
     - 626.9
     - 556.9
     - none
     - none

The block's figures are those of run 010's read-back (section Comparison rule), which the read-back of the block's present layout repeats, and the grade's are those of layout t2. In shift mode every budget and bound is the block's.

Clock arrival
~~~~~~~~~~~~~

The grade's port budgets count from the mean clock arrival at its registers, as the block's do (section Clock arrival and port budgets). The mean is the sign-off's figure ``clock_arrival_<clock>_func_<corner>_ns`` and the offset comes from the items ``port_skew`` of its clocks check. The sign-off's bar for core_clk follows the period.

.. list-table:: mean clock arrival at the registers, layout t2 of run 014
   :header-rows: 1

   * - clock
     - SS (ps)
     - FF (ps)
     - port registers
     - largest offset at SS / FF (ps)
     - sign-off bar (ps)
   * - core_clk
     - 294.0
     - 168.8
     - 77
     - 6.8 / 5.5
     - 33.3
   * - cap_clk
     - 191.0
     - 103.4
     - 520
     - 15.4 / 11.5
     - 57.1
   * - hclk
     - 113.2
     - 66.8
     - 433
     - 8.7 / 7.8
     - 125.0

The means lie 22.9 ps (core_clk), 24.2 ps (cap_clk) and 7.9 ps (hclk) earlier at SS than the block's, so a DSP that meets the block's budgets must be checked again against the grade's means. The core_clk insertion delay at SS is 300.7 ps as the latest mean of early and late arrival and 321.9 ps as the latest late arrival with the derate (``make clock-report GRADE=1500``), against the block's 324.8 and 347.5 ps and the 380 ps limit. The wrapper gives the models' clock pins the arrivals below, derived as in section Port timing.

.. list-table:: arrival at the models' clock pins, late / early (ps), and the port net's capacitance at SS
   :header-rows: 1

   * - clock
     - block SS
     - block FF
     - block (fF)
     - grade SS
     - grade FF
     - grade (fF)
   * - core_clk
     - 22.4 / 19.8
     - 8.8 / 7.9
     - 13.2
     - 5.8 / 4.1
     - 2.8 / 2.0
     - 2.7
   * - cap_clk
     - 70.2 / 57.5
     - 25.4 / 21.2
     - 45.6
     - 5.5 / 3.8
     - 2.7 / 1.9
     - 2.5
   * - hclk
     - 12.8 / 11.2
     - 5.4 / 4.7
     - 6.7
     - 6.0 / 4.3
     - 2.9 / 2.1
     - 2.8

Each port net of the grade is a short wire to one buffer input, and the derived arrival lies within 0.4 ps of the arrival at that input. In the block the two differ by up to 10.2 ps (core_clk, whose root stands 99 um from the pin). A driving cell at the top sees about the load that the block's own net presents. The lumped-load error of section Port timing should therefore be small at the grade, but no trial with a driving cell on the grade's models was run.

Read-back
~~~~~~~~~

``make views views-check GRADE=1500`` passed on layout t2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - views
     - result
   * - GDS and abstract
     - Passes: 749 of 749 pin rectangles and 701 of 701 pins found, no drawn shape in the notch bands missing from the abstract (3,162 shapes kept there).
   * - abstract in the router
     - Passes: 699 nets routed with no router violation.
   * - netlist
     - Passes: 93,642 instances (93,622 standard cells and 20 macros) and 699 ports, equal to the abstract and the models. The equivalence job proves the view equal to the RTL.
   * - timing models
     - Passes in both modes at SS and FF: 5,536 port checks, none missed. The largest model slack above the block's is +0.62 ps on hold and +0.09 ps on setup, and the lowest is -0.06 ps. Every reset check agrees to 0.0 ps once the latency is taken off (core_rst_n 271.2 ps at SS and 157.8 ps at FF, cap_rst_n 159.1 and 85.7 ps).
   * - exceptions
     - The ten clock-pair exceptions reach no port arc, and the two commands of the occupancy limit's two-cycle path run from cells to cells, so no port path can fall under them. Every arc of the four models (1,277 each) relates a port to the clock of its own budget.

Read back without ``ASV_GRADE``, the wrapper clocks the grade's functional model at the block's 740.7 ps, and the check fails with 80 misses at func SS, every setup check of a core_clk port and of the resets 74.0 to 74.2 ps above the block's.

Pin order
---------

Pins of the notch edges and the far edge, from the final DEF of run 008, in order along each edge.

.. include:: dsp_pins.rst
