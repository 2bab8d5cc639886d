Floorplan
=========

The block is an L: a 255 um x 170 um bounding box less a 151 um x 80 um notch at the top
right, where the receiver DSP abuts. The die is drawn as a rectilinear polygon of six
vertices, so the notch lies outside the die and needs no blockage. The replica leg is the
bottom of the L (x 0 to 255, y 0 to 90) and the capture leg is the upper part of the left
side (x 0 to 104, y 90 to 170). The core is inset by 1.08 um (four rows) on every edge.

The numbers are set in ``flow/floorplan_settings.tcl`` and drawn by ``flow/floorplan.tcl``,
which reads the synthesized netlist (``NETLIST``), the constraints (``SDC_FILE``, optional)
and writes ``1_floorplan.odb``, ``1_floorplan.def`` and ``1_floorplan_pins.rpt`` to
``LAYOUT_DIR``.
The script keeps to plain OpenROAD commands.

Frozen outline
--------------

The RTL is frozen (since commit 65e8e9f), and with it the outline: a bounding box of 255 um x 170 um (43,350 um2) less the notch of 151 um x 80 um (12,080 um2) at the top right, an L of 31,270 um2. The capture leg is x 0 to 104 um, y 90 to 170 um, and the replica leg x 0 to 255 um, y 0 to 90 um.

Leg sizes
---------

Each leg is sized from its own contents at a starting utilization of 62%, counted as
(cells + taps + macros) / leg area, because a figure for the whole L would hide a full
replica leg beside a sparse macro leg. The first sizing rests on the plan's estimate of
11,000 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - leg
     - box (um)
     - area (um2)
     - macros (um2)
     - cells and taps at 62% (um2)
   * - capture
     - x 0 to 104, y 90 to 170
     - 8,320
     - 16 x 280.9 = 4,494
     - 664
   * - replica
     - x 0 to 255, y 0 to 90
     - 22,950
     - 4 x 702.2 = 2,809
     - 11,420

The capture leg is set by its macros. Four facing pairs of 2 x 8.36 um plus a 7 um channel,
with 1 um between neighbouring pairs, take 97.9 um, the core margin 1.1 um, and a strip of about 7 um along the notch edge holds the
capture input registers, which gives 104 um (the strip is 4 um wide since the pairs moved apart). Two macro rows of 33.6 um, a gap of 4.3 um
between them, a strip of 7.2 um at the bottom where the read data gathers toward the corner,
and the top margin give 80 um.

The replica leg is 90 um high because the trial-log macros stand two high (84 um) with the
margins and a few rows above them. Its length then follows from its contents:
``replica_width = (trial-log macros + replica-leg cells) / (0.62 x 90 um)``.

After each synthesis, ``floorplan.tcl`` prints the cell area of every region and the starting
utilization of each leg, and ``scripts/check_floorplan.py`` measures both legs after global
placement. Where a leg leaves 62% by more than 4 points, ``replica_width`` (or, if the capture
cells outgrow their strips, ``capture_width``) is recomputed by the formula above. The outline is
frozen at RTL freeze.

Macros
------

Macro m of bank A (bank 0) and macro m of bank B (bank 1) share their write data, so they
form a facing pair across one channel. The bank B macro is mirrored (MY) on the left with its
pins on its right edge, and the bank A macro (R0) stands on the right with its pins on its left
edge. The macros are found by master name and placed by the two indexes in their instance
names (bank, then macro).

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - capture pair m = 0 to 3
     - bottom row (y 97.2), column m from x 1.08, 24.72 um apart
     - bank B MY, bank A R0
   * - capture pair m = 4 to 7
     - top row (y 135.1), column m - 4
     - bank B MY, bank A R0
   * - trial log 0 and 1
     - left column, stacked from y 1.08
     - MY
   * - trial log 2 and 3
     - right column, 8 um from the core's far edge
     - R0

The pins of both memory types are all on one edge on M4. A capture macro has 80 inputs that
need hold repair (64 write data, the two addresses and the two enables). At about five
buffers of 0.073 um2 an input, a pair takes 58 um2 of hold buffers, and with its 64-bit pair
register about 80 um2, which fills half of the 4.8 um x 33.6 um of rows left in its channel.
Neighbouring pairs stand 1 um apart, and the two macros of each trial-log column 1 um apart,
because the router counts macro obstructions that meet as a fault (DRT-9957). The trial-log
columns face each other across a 7 um channel, and the 8 um strip to the far edge holds the AHB
registers beside their pins.

A macro's signal pins are 24 nm squares at its edge, and its M4 supply stripes start 24 nm
further in, level with every eighth pin. A via dropped from M5 over the macro onto such a pin
puts its M4 landing on the stripe, so M5 is blocked over each pin column, from 0.03 um outside
the edge to 0.15 um inside, and the pins are entered on M4 from outside. Each macro is also
placed with its pin column midway between M5 tracks and its pins on M4 tracks.

Rows are cut 1.08 um beside a macro and 0.54 um above and below it. The macro power grid
reaches only 0.27 um beyond a macro, so the rails of the cut rows keep their vias up.

Taps
----

``TAPCELL_ASAP7_75t_R`` is placed at a distance of 25 um and also ends every row piece, so the
short rows in the macro channels get a tap at each end. The taps of neighbouring rows are
staggered, which leaves no cell further than 12.5 um from a tap along either of its wells,
inside the kit's 30 um.

Placement regions
-----------------

The replicas stand in order from the corner along the replica leg (replica 0 nearest x = 0),
and the search controller, SER estimator, trial log and AHB registers at the far end. Each
has a region and a group of the same name, created by query:

.. list-table::
   :header-rows: 1

   * - group
     - cells named
   * - ``replica_k``
     - ``replica[k]`` or ``g_replica[k]`` anywhere in the name
   * - ``far_end``
     - starting with ``u_search``, ``u_ser``, ``u_trial_log`` or ``u_ahb``

Synthesis keeps module names only on registers. Every unnamed cell (``_123_``) joins a group
in waves outward from the registers: in each wave a cell takes the group that most of its
neighbours of the last wave belong to, counting only nets of at most 16 pins. Cells that no
wave reaches, and named cells of other units, belong to no group.

The placer keeps every cell of no group out of all regions, whatever the region type. The
regions are therefore sized from their own contents at a density of 70%. After global placement
the buffers that electrical repair adds join the region in which repair put them
(``flow/regions.tcl``), and the regions are removed before the clock trees, whose builder puts its
buffers outside every region. They stop 4.3 um below the top of the replica leg, which leaves a spine
along the leg for the broadcast registers, buffers and the wires that turn the corner, and the
rest of the leg is left as equal channels behind each replica, at least 2 um wide. The far-end region covers the
trial-log block and grows westward only where its free rows are too few. The number of
replicas follows the netlist (2 to 5), and the script stops where the leg is too short for
the channels.

Pins
----

ASAP7 routes M4 and M6 horizontally and M5 and M7 vertically, so pins on the vertical edges
use M4 and M6, and pins on the horizontal edges M5 and M7, alternating pin by pin. The capture
pins use M6 alone, which leaves M4 by the notch to the macro pins. Every pin is 0.2 um long
and on a track. Pins on the outer edges lie against the edge. The router takes the space
beyond a notch edge for wide metal, so the capture and settings pins end 0.1 um short of the
notch edges (one wide-metal spacing of 72 nm and a margin), and the DSP's wires reach them
across that gap. No signal pin or wire is above M7.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - span (um)
     - pins
     - order along the edge
   * - capture
     - notch vertical edge, x = 104
     - y 91 to 169
     - 521
     - upward: ``cap_data[0]`` to ``[255]``, ``cap_valid``, ``cap_phase[0]`` to ``[5]``,
       ``cap_clk``, ``cap_rst_n``, ``cap_data[256]`` to ``[511]``
   * - settings
     - notch horizontal edge, y = 90
     - x 207 to 251
     - 66
     - eastward: ``coef_data[0]`` to ``[63]``, ``coef_valid``, ``coef_ready``
   * - AHB and scan
     - far edge, x = 255
     - y 2 to 88
     - 110
     - upward: ``scan_out``, ``scan_in``, ``scan_mode``, ``scan_en``, ``hclk``, ``hresetn``,
       ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``haddr``, ``hwdata``,
       ``hrdata``, ``hreadyout``, ``hresp``, each bus from bit 0
   * - core clock and reset
     - bottom edge, y = 0
     - x 98 to 102
     - 2
     - eastward: ``core_clk``, ``core_rst_n``

The capture pins are all on M6, on tracks 0.128 um and 0.192 um apart (0.15 um on average). The capture controls stand between
the halves of the data bus, so ``cap_clk`` enters mid-edge. ``1_floorplan_pins.rpt`` lists every pin
with its layer and centre, edge by edge. The pin order handed to the DSP owner is the table in :doc:`Integration notes <integration>`, section Pin order.

Power grid
----------

The supplies are VDD and VSS. Signals route on M2 to M7 (clocks on M4 to M7), and M8 and M9
carry power only.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of one net (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 2.7
     - straps, vias down to the M2 rails
   * - M6
     - 0.288
     - 4.32
     - straps
   * - M7
     - 0.544
     - 5.4
     - straps
   * - M8
     - 2.0
     - 6
     - mesh
   * - M9
     - 3.9
     - 10
     - mesh, block pins and bump feed points
   * - M5 over macros
     - 0.12
     - 1.2
     - macro grid on the macros' M4 supply stripes

On M5, M6 and M7 the VDD and VSS straps run as adjacent pairs, and on M8 and M9 they stand half a pitch apart. The vias between M6 and M7 use a cut
pitch of 0.078 um and those between M8 and M9 0.114 um, because the default arrays break the
cut spacing rules there. The capture leg carries the densest current, from the 16 two-clock macros. The whole sign-off's ir check of run 006 read 5.6% on both rails there with the first grid (M6 at 10.8 um, M8 and M9 at 10 um, widened by a second shape over the capture leg), and layer by layer the drop lay in the straps, not the vias: about 20 mV from the feed points through M9, 7 mV from M9 to M7, 11 mV from M7 to M6 and 12 mV along the M5 macro grid. For run 007, M6 went to half its first pitch (5.4 um), M8 to its maximum width of 2.0 um on a 6 um pitch (the 1.0 um spacing that wide M8 needs), and M9 to 3.9 um, all drawn by pdngen so that the vias fill the whole overlaps. The M9 strap centres did not move, so the feed points are the same. On this grid the check of run 007 read 2.70% (VDD) and 3.26% (VSS), with 9.12 mW a capture macro. The VSS maximum lay in the top rows of the channels between the capture macros, whose rails reach M6 only through the single M5 strap of the channel and its via stack of two or three cuts a level, where a leaf clock buffer at the end of a rail read 7 mV above the M6 strap below it. M5 is therefore at 2.7 um, which gives each channel two straps of each net, and M6 and M7 are at 4.32 um and 5.4 um, which shortens the horizontal path to the M7 straps and the vertical one to M8. Run 008 records the drop of each of these steps. The platform gives M8 and M9 no resistance, so a session that analyses the drop sets 8.4e-3 and 8.9e-3 ohm a square with ``set_layer_rc``.

Bumps
-----

The block is fed from bump pads above it. VDD bumps stand on a 50 um grid from (12.5, 12.5),
and VSS bumps on the same grid moved by 25 um in x and y, so each rail's bumps are 50 um
apart and the two rails interleave. Each pad is 16 um square. A pad is modelled by feed points
every 2 um along each M9 strap of its net under it, and a pad whose centre lies outside the
die (in the notch) is left out. On this outline that gives 14 VDD pads with 248 points and 12 VSS pads with 192 points, as
``scripts/bump_sources.py`` lists.

``scripts/bump_sources.py 1_floorplan.def`` reads the M9 straps from the DEF and prints the
points in the ``[power]`` sources form of the sign-off configuration
(``sources.VDD = [["M9", x, y], ...]``). For the drop, each two-clock macro draws 3 mW and each
single-port macro 4 mW.

Spare groups (revision B)
-------------------------

Revision B (``make REV=B``, :doc:`integration`, section Revision B) places groups of spare cells so that a later change of a few gates can be made in the metal layers alone. ``flow/spares.tcl`` runs inside the placement stage, after global placement and before the scan chains are stitched, and only for revision B, so the block's and the grade's layouts do not change. It finds every object by query and writes ``2_spares.tsv`` (each spare's master, place and group) and ``2_spare_points.tsv`` (each grid point with its group and distance).

.. list-table:: One group, left to right in one row, all LVT
   :header-rows: 1

   * - cell
     - master
     - count
     - inputs tied to
   * - tie-low, tie-high
     - TIELOx1, TIEHIx1
     - 1 each
     - none
   * - scan flop
     - SDFHx1
     - 1
     - D to tie-low; clock, scan enable and scan input as any flop
   * - NAND2
     - NAND2xp33
     - 2
     - tie-high
   * - NOR2, inverter, AOI22, OAI22, XOR2, x2 buffer, hold delay cell
     - NOR2xp33, INVxp33, AOI22xp33, OAI22xp33, XOR2xp5, BUFx2, HB1xp67
     - 2, 2, 1, 1, 1, 2, 1
     - tie-low

A group is 15 cells and 4.752 um of row, 1.283 um2. Every input of a combinational spare is tied to its own group's tie cell, outputs stay open, and the combinational spares, the ties and the tie nets are dont_touch. The spare flop is left free of dont_touch, since the tree builder stops at a dont_touch flop. Its clock pin joins the ungated net of the clock that most registers within 10 um use (the nearest register's clock where none is that close), before the trees are built, so the tree builder balances it as an unscheduled sink. The stitcher then puts it into a chain of that domain like any flop. Spares are placed fixed, and no later stage moves, sizes or removes them (the spare check, :doc:`verification`, section Spare check).

Grid and count
~~~~~~~~~~~~~~

The L grid has a pitch of 14 um from (8.08, 8.08) um, and reaches half a pitch beyond the core's edges so that every cell has the four points around it. The control grid over the far-end region (the search controller, SER estimator, trial log and AHB slave, with the settings port along its top) adds the points of the half pitch, 7 um, that the L grid does not hold, up to 3.5 um beyond the region. A point takes the nearest row with room for a whole group where that lies within 2.5 um. The others, in macros, macro keep-outs, channels narrower than a group or the congested regions below, are then taken in order of distance: a point moves to the nearest row with room, unless a group already stands no further from it than that room, in which case it is dropped and served by that group.

.. list-table:: Figures of revision B (run 028, and run 024 where named)
   :header-rows: 1

   * - figure
     - value
   * - synthesis of the patched RTL
     - 81,125 cells (the sign-off's size figure), 11,099.7 um2 of standard cells (run 024, before the result crossing's mend)
   * - standard-cell rows of the L, outside macros and keep-outs
     - 21,605.9 um2, of which 2,536.6 um2 in the far-end region
   * - count from row area alone (14 um pitch over the rows, 7 um over the far end)
     - 110 + 39 = 149 groups, 191 um2, 1.45% of the final standard-cell area (run 024)
   * - L grid points
     - 173: 101 in place, 38 moved, 34 dropped
   * - control grid points
     - 113: 59 in place, 7 moved, 47 dropped
   * - groups
     - 205 (139 and 66), 3,075 cells, 263.0 um2
   * - share of the final standard-cell area
     - 1.99% of 13,196.9 um2
   * - spare flops by clock
     - core_clk 183, hclk 18, cap_clk 4
   * - utilization after placement, spares counted
     - L 65.1% (release 1.2: 64.2%), capture leg 63.6% (63.0%), replica leg 65.6% (64.7%); spares 0.84 points of the L

The count from row area is the plan's estimate, about 140 groups and 1.4%. The built count is higher because a point over a macro or a channel too narrow for a group gets a group of its own in the nearest row with room, unless one already stands as close. The 7 um channels between facing macros leave 4.84 um of row, and the taps at both ends of each row piece leave 4.62 um, less than a group. The utilization stays below the 70% placed limit in both legs.

Coverage
~~~~~~~~

The spare check measures, for each kind of spare, the largest distance from a standard cell to the nearest spare of that kind. Half of the cells lie within 5.4 um of every kind over the L and within 3.0 um over the control region (run 028). The largest distances are 41.6 um over the L, at the top of the capture leg between the upper macros, and 24.0 um over the control region, in the channel between the trial-log columns. In both places the channels are too narrow for a group and the nearest rows with room lie beyond the macros or the congested regions. The bound is derived from the geometry as the larger of pitch/sqrt(2) and the largest distance from a cell to its nearest grid point, plus the largest distance from a grid point to its group, plus the largest offset of a kind's cell from its group's centre: 47.7 um over the L and 30.4 um over the control region.

Congested regions
~~~~~~~~~~~~~~~~~

A metal-only change needs free tracks beside its spares, so the spare stage moves every grid
point that falls in a region without free tracks to the nearest row that has room. The regions
come from release 1.2, which has the same outline, pins and macros as revision B, and are kept
in ``flow/spare_avoid.tsv``. ``make congestion-map`` repeats the route stage's global route of
release 1.2's clock-tree stage (``build/layout/3_cts.def``) in OpenROAD, with signals on M2 to
M7, clocks on M4 to M7 and a quarter of every layer kept for detailed routing. It writes the
usage and capacity of every 0.57 um gcell by direction, the boxes, and
``doc/images/congestion_12.png``, which shows usage over capacity from 50% with the boxes
outlined. In the table and the picture, blocked tracks and the kept quarter count as used.

A gcell in the standard-cell rows is full when its horizontal layers (M2, M4, M6) or its
vertical layers (M3, M5, M7) together keep at most two free tracks, of the 25 to 27 that global
routing may use in an open gcell. Full gcells within five gcells of each other form a cluster.
Clusters of fewer than ten gcells are scattered hot spots and are left out, and each remaining
cluster's bounding box is grown by two gcells (1.14 um). Of 66,181 gcells in rows, 215 are full
and four boxes remain.

.. list-table::
   :header-rows: 1

   * - box (um)
     - full gcells
     - full layers
     - place
   * - x 43.32 to 74.67, y 90.06 to 101.46
     - 51
     - horizontal
     - bottom strip of the capture leg, below pairs 1 and 2
   * - x 37.05 to 62.13, y 130.53 to 137.37
     - 38
     - horizontal
     - gap between the capture macro rows, columns 1 and 2
   * - x 64.98 to 83.79, y 130.53 to 135.66
     - 26
     - horizontal
     - gap between the capture macro rows, columns 2 and 3
   * - x 222.30 to 229.14, y 20.52 to 38.19
     - 35
     - vertical
     - channel between the trial-log columns

In the capture leg the replay reader's read data (the per-pair read registers and the 8 to 1
selection) carries about half of the horizontal wire in these boxes, and it crosses the capture
data bus, which runs from its pins on the notch edge to the capture registers and carries a
quarter to a third. The bottom strip is full only between x 43 and 75, where a gcell keeps 8
free horizontal tracks on average, and its last 20 um toward the replica leg (x 85 to 104) keep
about 15. In the trial-log channel the vertical tracks between the two facing pin columns carry
the trial-log read data and the search and trial-log logic. OpenROAD's router ends this route
with no overflow, while the route stage's own router reported 12 gcell edges over capacity (6
after repair, all over capture macros), so the boxes rest on the threshold and not on overflow.

Checks
------

``scripts/check_floorplan.py placed.def`` reads a placed DEF (or an OpenROAD database) with
the ASAP7 LEFs and the settings file, prints each figure and exits with 1 on a miss. It runs in
OpenROAD's Python (``openroad -python -exit``) and restarts itself there when started by
another interpreter.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - outline
     - the L of the settings, or a bounding box whose notch is blocked
   * - utilization of the whole L and of each leg
     - 62% within 4 points, every instance placed
   * - notch
     - no instance in it
   * - pins
     - every port on its edge and span, on the edge's layers, buses in bit order, notch pins
       set back by 0.1 um
   * - pin table
     - the pins of the notch edges and the far edge equal to the pin order of
       :doc:`Integration notes <integration>`, section Pin order, in name, edge, layer, centre
       and order
   * - macros
     - 16 capture macros in the capture leg and 4 trial-log macros in the replica leg,
       each pair facing with its channel
   * - signal wires
     - none above M7
   * - scan
     - 8 ``scan_in`` and 8 ``scan_out`` ports, and once stitched, 8 chains from each
       ``scan_in`` to its own ``scan_out``
   * - spares (revision B, ``--spares``)
     - every spare of the spare stage's list placed as listed, and counted as cells in the
       utilization

Pictures
--------

``QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl`` draws
``LAYOUT_DEF`` (by default ``LAYOUT_DIR/5_final.def``) to ``LAYOUT_PNG`` (by default
``LAYOUT_DIR/layout.png``) at 0.2 um a pixel, with the regions shown and the supply nets hidden
(``LAYOUT_SUPPLIES=1`` shows them). Cells less than about a pixel high are not drawn, so a
``LAYOUT_WIDTH`` in pixels should stay above five times the block's width in microns.
