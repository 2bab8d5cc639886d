Clocking
========

The block has three clock trees, one for each clock port. core_clk enters on the bottom edge below the corner of the L and clocks the replay reader, the replicas, the SER estimator, the search controller and the trial log. cap_clk enters on the notch's vertical edge beside the capture input registers, and hclk on the far edge of the long leg beside the AHB slave. The trees are built at the slow corner and route on M4 to M7 with M5 chosen for the wire estimate, because the platform's default clock wire value is nearly three times M5's resistance.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured by
   * - core_clk insertion delay at SS, as the latest mean of early and late arrival and as the latest late arrival with the derate
     - 380 ps
     - scripts/clock_report.py
   * - skew among unscheduled sinks
     - 60 ps
     - scripts/clock_report.py
   * - scheduled offset
     - within 100 ps of nominal, met within 15 ps after routing
     - scripts/clock_report.py
   * - clock-pin slew at TT
     - 60 ps
     - sign-off clocks check
   * - hold-buffer area
     - 6% of standard-cell area
     - scripts/cell_mix.py

Skew schedule
-------------

Three groups of sinks are clocked early on purpose. Each offset is planned and measured at the slow corner against the mean arrival of the unscheduled sinks of the same clock.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - group
     - sinks
     - offset
     - reason
   * - capture read
     - rclk of the 16 capture macros
     - -80 ps
     - Read data leaves 218 ps after the edge (240 ps with the 10% derate of a typical-only view) and must reach the per-pair register across the macro channel. The early clock also covers the 50 ps hold of raddr and ren, which come from the replay address register.
   * - capture write
     - wclk of the 16 capture macros
     - -80 ps
     - The macros ask 50 ps of hold on about 1,150 write inputs (wen, waddr, wdata). Without the early clock each would take several hold buffers, which the capture leg has no room for.
   * - trial log
     - clk of the 4 trial-log macros
     - -60 ps
     - 50 ps of hold on 296 inputs. The log's write path has slack to spare, so the smaller offset keeps the macro's setup on the record register comfortable.

An offset built from buffer delay is smaller at the fast corner, so hold at FF is repaired against the fast corner's own offset, not the slow corner's.

Building the trees
------------------

The trees are built of LVT buffers (BUFx12 at the root, BUFx4 to BUFx8 below) in sink clusters of at most 20 um, which keeps the leaf wires short. The placement regions serve global placement alone and are removed before the trees, because the tree builder puts its buffers legally outside every region: with the regions in place, hclk leaves stood at the top of the replica leg, 60 um from their sinks, and skew after the tree read 65 ps on core_clk and 89 ps on hclk (run 006).

The capture read pins stay on the tree. A latency of -80 ps is set on them before clock tree synthesis, and the builder makes it as skew and removes it (``-latency_as_skew``). The capture leg lies furthest from the core_clk pin, and a buffer chain of the group's own, from the core_clk pin through a trunk and a hub, arrived 22 to 48 ps late.

The write and trial-log pins are detached before clock tree synthesis, so the builder balances the registers alone, and are then hung on buffers of their own:

- the trial log gets a trunk buffer (BUFx16f) beside the driver of one tree net, so the tree sees a single short load, and a buffer for each row of two macros behind it,
- the write group gets a buffer for each macro pair, whose two clock pins face each other across the channel, on the cap_clk pin's net. The pin lies beside the capture leg, and the load makes the cap_clk registers later, which is what the write offset needs.

Setup repair also moves register clocks, so the buffered groups are trimmed after it: the trunk (or each write buffer) is moved to the tree net, among the four ranked nearest in arrival and distance, that brings the group's measured midrange nearest its target, and every group buffer is then sized to the target. Four rounds are run, and hold repair follows.

An earlier arrangement that hung sixteen read buffers straight on early tree nets met the offsets, but loaded the root net to a slew of 257 ps and raised the register insertion delay to 404 ps (run 004).

Measured
--------

scripts/clock_report.py reads the rising clock arrival at every sink at both corners and in both modes from the routed database with the flow's extracted SPEF, and writes its tables to ``build/layout/clock_report.rst``. A sink's latency is the mean of its early and late arrival, which takes out the symmetric OCV derate. Every macro clock pin belongs to a scheduled group, so the unscheduled sinks are the register clock pins. Clock-gate clock pins are nodes of the tree and are left out of the skew. A group's planned latency is the mean latency of the unscheduled sinks of its clock plus the planned offset, and its achieved latency is the mean latency of the group's own sinks.

The figures below are from run 008 in the func mode. The shift mode gives the same figures. Latencies at the macro clock pins rest on the macros' abstract views, so the group figures are estimates. The plan is made at SS, and the FF columns are for information.

.. list-table:: Scheduled sink groups after routing, run 008, latency in ps (estimate)
   :header-rows: 1

   * - group
     - sinks
     - unscheduled mean, SS
     - planned offset
     - planned latency, SS
     - achieved latency, SS
     - error, SS
     - unscheduled mean, FF
     - achieved latency, FF
     - achieved offset, FF
   * - capture read
     - rclk of 16 capture macros
     - 318.9 (core_clk)
     - -80
     - 238.9
     - 244.3
     - +5.5
     - 177.6
     - 135.3
     - -42.3
   * - capture write
     - wclk of 16 capture macros
     - 219.0 (cap_clk)
     - -80
     - 139.0
     - 148.2
     - +9.1
     - 105.5
     - 75.5
     - -30.1
   * - trial log
     - clk of 4 trial-log macros
     - 318.9 (core_clk)
     - -60
     - 258.9
     - 256.0
     - -2.8
     - 177.6
     - 147.6
     - -30.0

The core_clk insertion delay is given in two ways, and both are held to the 380 ps limit at SS. The latest mean of early and late arrival is the latency of the tree itself. The latest late arrival with the derate is the clock arrival that setup timing uses at a launching register.

.. list-table:: core_clk insertion delay, run 008, in ps
   :header-rows: 1

   * - measure
     - SS
     - FF
   * - latest mean of early and late arrival
     - 324.8
     - 185.2
   * - latest late arrival with the derate
     - 347.5
     - 197.4
   * - mean of the unscheduled sinks
     - 318.9
     - 177.6

.. list-table:: Skew among unscheduled sinks, run 008, in ps
   :header-rows: 1

   * - clock
     - sinks
     - SS
     - FF
   * - core_clk
     - 12,421
     - 11.0
     - 12.8
   * - cap_clk
     - 539
     - 16.9
     - 10.2
   * - hclk
     - 441
     - 4.9
     - 3.7

Skew in the sign-off's figures
------------------------------

The sign-off records a clock skew of its own (``clock_skew_ns``), 16.5 ps in run 008 and 51.1 ps in run 005, beside the report's 11.0 ps on core_clk in run 008. To find the difference, ``make skew-study`` (scripts/skew_study.tcl and scripts/skew_study.py) on run 008's routed database read the rising arrival at every sink at both corners, with the derate and with every derate set to 1, once with the flow's SPEF and once with the sign-off's own extraction of the same layout.

The sign-off's SS timing report lists one arrival for each of 13,401 clock pins, which are exactly the register clock pins and so the report's unscheduled sinks, without clock-gate or macro clock pins. Each of these arrivals lies within 0.2 ps of the session's mean of early and late arrival with the derate and the sign-off's extraction, and 8 to 24 ps below the late arrival alone. The sign-off's latency figure (316.9 ps at SS) is the mean of the core_clk arrivals, whereas the report's insertion delay is the latest.

.. list-table:: Spread of clock arrival at SS, run 008, in ps
   :header-rows: 1

   * - sinks and arrival
     - core_clk
     - cap_clk
     - hclk
   * - registers, mean of early and late, flow's SPEF (the report)
     - 11.0
     - 16.9
     - 4.9
   * - registers, mean of early and late, sign-off's extraction
     - 12.2
     - 16.5
     - 4.8
   * - the sign-off's own arrival list
     - 12.3
     - 16.5
     - 4.8
   * - registers, without the derate, flow's SPEF
     - 11.1
     - 16.9
     - 4.9
   * - registers, late arrival alone, flow's SPEF
     - 13.4
     - 18.0
     - 4.8
   * - registers, early arrival alone, flow's SPEF
     - 13.0
     - 15.9
     - 5.0
   * - latest late arrival minus earliest early arrival, flow's SPEF
     - 55.8
     - 52.0
     - 23.1
   * - registers and clock-gate pins, flow's SPEF
     - 159.2
     - no gates
     - no gates
   * - registers and the scheduled macro pins, flow's SPEF
     - 83.2
     - 90.5
     - no macros

At FF the sign-off's list gives 13.8, 10.1 and 3.6 ps against the report's 12.8, 10.2 and 3.7 ps.

The sign-off's figure is therefore the largest of the three clocks' spreads, measured as the report measures it, and in run 008 it belongs to cap_clk, not core_clk. Neither the derate nor the choice of sinks makes a difference, because both take the same sinks and cancel the derate in the same way. The remaining gap is the extraction, which moves the core_clk spread by 1.2 ps and the cap_clk spread by 0.4 ps. The 60 ps target of the specification applies to each clock at SS and is checked by the clock report. The sign-off's clocks check sets no limit on this figure, and its limits there are on port-register skew and clock-pin slew. Read as the latest late arrival at one register minus the earliest early arrival at another, core_clk gives 55.8 ps. That puts the full derate on both clock paths, common trunk included, so it overstates the skew of the tree, and it is still within 60 ps.

Run 005's build no longer exists, so its figures can't be measured again. The run record "005: first whole sign-off" gives 51.1 ps of skew and 248.3 ps of latency from the clocks check, and the record "006: port buffers, trees without regions" gives the report's figures on the same layout: core_clk 48.5 ps, hclk 27.8 ps and cap_clk 10.6 ps of skew, 277.8 ps of insertion delay. If the clocks check measured as it did in run 008, 51.1 ps is the core_clk spread with the sign-off's extraction, 2.6 ps above the report's, and 248.3 ps is the mean core_clk arrival rather than the latest. Which clock stood behind 51.1 ps, and whether the check measured in the same way, can't be confirmed from the records.

Hold buffers
------------

Hold repair runs after the tree (5 ps margin) and after global routing (3 ps margin). scripts/cell_mix.py counts every instance whose name begins with ``hold`` as a hold buffer, because that is the name the repair step gives the buffers it inserts, and it fails when such an instance is not a buffer. The rule rests on the name alone. A hold buffer that a later step removes or renames is lost, a buffer that setup repair or rebuffering leaves on a hold path is not counted, and hold slack gained by the skew schedule or by sizing does not show. In run 008 the repair logs report 1,679 inserted buffers (72 and 1,063 after the tree, 1 and 543 after global routing) and the final DEF holds 1,678 named ``hold``, so one was lost on the way, and which one is not known.

The script then traces each hold buffer through buffers alone in the final DEF, forward to the macro data pins that it delays and backward to a macro output that launches its path. A logic cell ends the trace, so a hold buffer in front of a register on a path that a macro launched through logic counts as register to register. A hold buffer that reaches a macro pin of no sink group (a clock pin, for example) fails the check.

.. list-table:: Hold buffers in the final DEF, run 008 (estimate)
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - hold buffers
     - 1,678 (1,413 BUFx2 and 265 BUFx4, regular threshold)
     -
   * - hold-buffer area
     - 130.1 um2, 1.01% of 12,915.4 um2 of standard cells
     - 6%
   * - before capture write pins (wen, waddr, wdata, wmask)
     - 29 buffers, 2.3 um2, in front of 20 wdata pins
     -
   * - before capture read pins (raddr, ren)
     - none
     -
   * - before trial-log pins (addr, ce, we, wd)
     - none
     -
   * - after macro outputs
     - none
     -

Every figure in this table is an estimate. The counts at the macros rest on the hold times of the macros' typical-only timing views, which carry a 10% derate, and on the latency at their clock pins, which also comes from the abstract views. The other 1,649 buffers were inserted on paths timed with the standard-cell views, but the trace stops at logic, so some of them may sit on paths that a macro launches. The total and its share of the area are estimates for that reason.

Phase-wrap ECO
--------------

The phase-wrap ECO of release 1.3 adds two flops to the routed block and no clock cell. ``u_search.phase_wrap`` hangs on the core_clk leaf of ``u_search.measure`` and ``u_ahb.axis_wrap`` on the hclk leaf of ``u_ahb.axis_step[0]``. Both leaves clock registers only, and the ECO's round stops if a chosen leaf clocks a macro, so neither flop sits on the trial-log macros' early leaf or any other scheduled group. The clock report of the ECO's layout has no miss. Against release 1.2's layout, measured again with the same script, the core_clk and cap_clk means and the capture groups are unchanged, the trial-log group is 0.4 ps later (256.0 ps for 256.7 planned), and hclk's mean is 0.9 ps later with one more sink on its leaf (runs/020_eco_round.rst).

Revision B
----------

Revision B's spare flops are clocked from the ungated net of their neighbourhood's clock before the trees are built, so the tree builder balances them as unscheduled sinks: 185 on core_clk, 16 on hclk and 4 on cap_clk (:doc:`floorplan`, section Spare groups). None is behind a clock gate or on a leaf of a scheduled group, which the spare check holds. The clock report of revision B's routed layout has no miss, and its spare flops arrive within the spread of the other unscheduled sinks. Release 1.5 lays revision B out again with the mended RTL (run 028), which puts 183 spare flops on core_clk and 18 on hclk.

.. list-table:: func mode at SS, ps
   :header-rows: 1

   * - figure
     - release 1.2 (asv_top)
     - revision B, release 1.4 (run 024)
     - release 1.5 (run 028)
   * - core_clk unscheduled sinks
     - 12,445
     - 12,631, of which 185 spare flops
     - 12,629, of which 183 spare flops
   * - core_clk mean of the unscheduled sinks, latest, latest late
     - 316.7, 322.7, 345.1
     - 326.4, 333.7, 356.0
     - 319.1, 328.6, 350.7
   * - core_clk skew of the unscheduled sinks
     - 12.2
     - 20.7
     - 20.8
   * - spare flops, core_clk
     -
     - 312.9 to 333.2
     - 307.8 to 326.8
   * - cap_clk mean of the unscheduled sinks, skew
     - 215.2, 16.5
     - 216.8, 12.5
     - 221.0, 8.7
   * - hclk mean of the unscheduled sinks, skew
     - 121.1, 4.8
     - 121.7, 5.0
     - 120.7, 3.0
   * - capture read offset (planned -80)
     - -73.7
     - -81.0
     - -79.1
   * - capture write offset (planned -80)
     - -69.8
     - -74.0
     - -76.9
   * - trial-log offset (planned -60)
     - -61.1
     - -59.6
     - -58.1

In release 1.4 core_clk's tree was 9.7 ps later on average than release 1.2's, and the latest late arrival kept 24.0 ps to the 380 ps limit, where release 1.5's layout keeps 29.3 ps. The spares are not the main cause. The same flow on the patched RTL's synthesis without the spare stage, to the tree stage only (a trial outside the release, run 024), put the core_clk mean at 351.8 ps after the tree stage against 334.6 ps for release 1.2, and revision B's first layout put it at 355.0 ps. A fresh placement gives a different tree, and revision B's second layout, with the congested regions avoided, read 337.3 ps at that stage.

1.5 GHz grade
-------------

The grade ``asv_top_1500`` is the same block with core_clk at 666.6 ps. It is configured by ``signoff/asv_top_1500.toml`` with its locked limits, and ``designs/asv_top_1500.json`` runs the testbench at the grade's clock. The constraints are the block's own, read with ``ASV_GRADE=1500``, which sets the period and the bounds that follow from it. cap_clk, hclk, the uncertainties, the derates and every port budget are unchanged.

.. list-table:: Bounds that follow core_clk
   :header-rows: 1
   :widths: 34 12 12 42

   * - bound
     - block (ps)
     - grade (ps)
     - reason
   * - core_rst_n and cap_rst_n to their synchronizers
     - 740
     - 666
     - each reaches only the first flop of a two-flop synchronizer, so it is bounded like a crossing, by one core period rounded down to the ps
   * - core_clk to cap_clk, cap_clk to core_clk, core_clk to hclk
     - 740
     - 666
     - every crossing lands on a synchronizer or is data held behind one, so one period of the fastest clock bounds it
   * - hclk to core_clk
     - 1,480
     - 1,332
     - the configuration is held from an hclk cycle before its request, which the core sees two core cycles later at the earliest
   * - cap_clk to hclk
     - 1,140
     - 1,140
     - a cap_clk period, which the grade does not change

Where the grade starts
~~~~~~~~~~~~~~~~~~~~~~

Run 012 timed release 1.1's routed layout, unchanged, with the sign-off's extraction under the grade's constraints (``make grade-start``). Every endpoint is in one class of ``scripts/worst_paths.py``, and the failing endpoints over the classes equal the timer's own count. Setup is at SS and hold at FF, in functional mode. Shift mode passes at both corners (setup +3,096.4 ps, hold +5.2 ps), and hold does not depend on the period.

.. list-table:: Functional mode, in ps
   :header-rows: 1
   :widths: 18 9 8 10 9 8 38

   * - class
     - endpoints
     - failing
     - TNS
     - setup SS
     - hold FF
     - worst path and cause
   * - SER and search
     - 1,712
     - 119
     - -3,190.7
     - -49.2
     - +26.3
     - ``ser_occupancy`` through the 8 x 20-bit occupancy-limit multiply (15 endpoints). Behind it the weight multiply from ``fetch_weight`` into ``product`` (71 endpoints, -44.3), the starved compare (-41.0), the level totals (-31.9) and the search's state from its axis (-24.9)
   * - FFE
     - 2,304
     - 652
     - -12,995.2
     - -41.5
     - +31.2
     - the candidate tap through a product, 610 ps of cells. The tap side gives 375 endpoints, the sample side (``held``, ``current``) 199 at up to -40.5, the sums 78 at -37.0
   * - other
     - 19,474
     - 363
     - -7,424.6
     - -42.3
     - +7.0
     - the DFE's bins from the registered decision (78 endpoints, 625 ps of cells), its slices from the FFE sums (107, -37.4), thresholds and error offsets from the candidate level and feedback (-34.3 to -15.4), ``h1_times_a`` from the candidate tap (-38.8), the beat counters (-16.8) and the trial log's count (-5.0)
   * - settings port
     - 66
     - 1
     - -10.3
     - -10.3
     - +34.1
     - ``coef_ready`` through the handshake into ``coef_valid``, 186 ps of regular-threshold cells after the 400 ps input delay
   * - histogram
     - 2,560
     - 25
     - -71.7
     - -7.0
     - +32.6
     - the registered beat counts into the 20-bit counters, 608 ps of cells
   * - DFE decision loop
     - 64
     - 0
     - 0
     - +122.5
     - +45.1
     -
   * - pair registers, broadcast, trial-log inputs
     - 512, 492, 296
     - 0
     - 0
     - +76.4, +275.2, +239.3 (estimate)
     - +65.1, +24.4, +26.6
     -
   * - crossings, capture, AHB
     - 178, 519, 308
     - 0
     - 0
     - +330.9, +489.8, +596.4
     - none, +5.2, +12.5
     -
   * - all
     - 28,485
     - 1,160
     - -23,692.5
     - -49.2
     - +5.2
     - the sign-off's slack check gives the same worst slack and 1,160 failing endpoints of the 28,378 that it counts

The plan's estimate from the worst path of each class (FFE -41.5, SER and search -49.2, settings port -10.3, histogram -7.0) holds to 0.1 ps. What it did not see is the class of other endpoints, as bad as the FFE, and that the SER and search class does not close with the occupancy limit alone. Every failing path loses about 45 ps to the late and early derates on a tree of about 320 ps, of which the common part of the tree gives back 15 to 40 ps.

Plan of means
~~~~~~~~~~~~~

The means are taken in this order: constraints at their cause, then physical means, then RTL only where a report shows that a class cannot close without it. The slacks to reach are estimates from ``make grade-whatif`` on the released layout (run 012), which keeps its placement, wires and parasitics and times setup at SS only.

#. **Occupancy limit, two-cycle path.** ``occupancy_limit`` is ``occupancy * symbol_count``, and its operands are ``u_search.ser_occupancy``, copied in the configuration copy, and ``u_ser.symbol_count``, computed from the copied capture count one cycle later. A two-cycle setup path (hold one cycle) from both operand registers to ``u_ser.occupancy_limit`` removes its 15 endpoints from the failing set (SER and search then -44.3 ps, 104 endpoints). It stands on the proof of the section Occupancy-limit proof below, and the SDC comment names it. The path is set for the grade alone, because the block meets timing without it and keeps release 1.1's constraints.
#. **SLVT on the failing paths.** Taken round by round on the cells of every failing path, SLVT closed every class in four rounds with 9,996 cells, 11.4% of 88,015, against the limit of 25%. The first round (8,791 cells) left FFE at -2.8 ps, SER and search at -8.7 and the other class at -25.3. After the fourth, FFE reached +0.8 ps, SER and search +0.8, the other class +0.15, histogram +0.6 and the settings port +71.3 (12 cells). SLVT alone therefore closes the grade with no margin, and the routed ECO and hold repair will take some of that back.
#. **Clock.** The replica leg's leaf buffers are regrouped so that each replica's FFE, DFE and histogram registers share their last two buffer levels, which raises the common-path credit of the paths above by about 10 ps. The DFE decision registers (16 in each replica) may be clocked 30 ps early, within the schedule's 100 ps and with a written reason, which gives the bins and slices fed by the decision 30 ps and takes it from the paths into the decision register, which have 122.5 ps. The offsets are checked at SS and FF after routing as the block's are.
#. **Placement and sizing.** The repair after the tree runs with SLVT allowed and a setup margin of 10 ps, and each replica keeps its region, so that an FFE, DFE and histogram cone stays within its replica's quarter of the leg. The settings handshake's flop sits by the notch edge beside ``coef_ready``.
#. **RTL, only with a report.** Candidates in order: the FFE's tap operand recoded once a pass, since the taps are constant through a pass; the histogram counters' carry split into a low and a high part within the cycle; a shallower ready path in the settings handshake; the SER's weight multiply. The fill stays at most 14 cycles, so the one spare cycle goes to at most one named stage. The DFE decision loop closes in one cycle and the histogram loop is not pipelined away. A form that adds no state is preferred, because new registers bring new mutants that the locked testbench must catch.

A second family of two-cycle paths was measured and left out. The candidate registers of each replica (``candidate_taps``, ``candidate_level``, 172 flops) load in the pass sequencer's launch cycle, several cycles before the first beat of a pass reaches the FFE products, so a two-cycle path from them can be proved in the same way (``make proof-candidate`` proves it by k-induction, and fails on a copy that loads the candidates in every active cycle). On run 012's layout, ``make grade-whatif CANDIDATE_TWO_CYCLE=1 REPORT_LEAKAGE=1`` gives the figures below. The path reaches 2,936 endpoints, and 445 failing ones have their worst path from these registers, but only 145 stop failing, because the rest fail on paths from other registers (the FFE's sample side stays at -40.5 ps).

.. list-table:: Candidate two-cycle path in the what-if, after four SLVT rounds at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - without
     - with
     - saved
   * - SLVT cells
     - 9,996 (11.4%)
     - 9,212 (10.5%)
     - 784
   * - standard-cell leakage at SS
     - 1,042.7 uW
     - 979.4 uW
     - 63.3 uW (6.1%)
   * - leakage with the macros' 2,578 uW
     - 3,620.7 uW
     - 3,557.4 uW
     - 1.7%

The family is not taken. It saves 1.7% of the leakage at SS in the what-if, the grade's own flow closes without it with fewer SLVT cells than either column (section Closure of the grade), and it would put every candidate reader of four replicas under an exception whose safety also rests on an argued point that the proof does not cover, that values captured in the empty cycles after a load never reach a counted beat. ``candidate_clear``, which selects the histogram's accumulating counters, would have to stay a one-cycle path in any case.

Closure of the grade
~~~~~~~~~~~~~~~~~~~~

The grade is built by the block's flow with ``make GRADE=1500``, in build/asv_top_1500, from the same floorplan, macro placement and pin order. ``flow/grade_1500.tcl`` holds what differs from the block's settings.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - setting
     - block
     - grade
   * - libraries that repair may choose from
     - regular and low threshold
     - low-threshold (SLVT) cells as well, with fill of their flavour
   * - clock ports
     - each drives the tree's root, placed by the tree builder (core_clk 99 um from its pin, cap_clk with eight capture write buffers on its net)
     - each drives one root buffer (BUFx16f) beside its pin, held after the tree
   * - cap_clk's first tree level
     - on the root
     - behind a delay buffer sized so that the capture write group keeps its -80 ps offset
   * - setup margin after the tree, at global route
     - 5, 5 ps
     - 15, 0 ps
   * - routed repair
     - none
     - ``flow/eco.tcl`` on the routed design's own extraction, setup margin 5 ps, hold margin 8 ps, then the changed nets routed again
   * - occupancy limit
     - one cycle
     - two cycles, with the proof below

The clock was measured first. On run 012's layout ``make clock-paths`` tables, for the worst path of each failing class, the launch and capture insertion, the pin where the two clock paths part, and what the clock takes from the budget after the common-path credit.

.. list-table:: Clock of the worst path of each failing class, run 012, func SS, ps
   :header-rows: 1

   * - class
     - slack
     - launch, capture insertion
     - parting pin (level)
     - credit
     - divergent launch, capture (levels)
     - clock cost
   * - SER and search
     - -49.2
     - 343.4, 292.7
     - ``clkbuf_2_2__f_core_clk`` (2)
     - 15.4
     - 203.0 (6), 167.7 (5)
     - 35.3
   * - other (DFE bin)
     - -42.3
     - 340.9, 295.5
     - replica 0's gated root (5)
     - 31.3
     - 92.9 (2), 78.7 (2)
     - 14.1
   * - FFE
     - -41.5
     - 343.1, 296.4
     - replica 0's gated root (5)
     - 31.3
     - 95.0 (2), 79.6 (2)
     - 15.4
   * - settings port
     - -10.3
     - 340.2 (reference pin), 295.8
     - ``clkbuf_2_2__f_core_clk`` (2)
     - none, an input port
     - 199.8 (5), 170.8 (6)
     - 44.4
   * - histogram
     - -7.0
     - 339.2, 293.0
     - a mid-level branch of replica 3's gated tree (6)
     - 39.9
     - 36.6 (1), 30.3 (1)
     - 6.3

The derates spread every path's clock by 44 to 51 ps before the credit, as the starting table said, but the credit leaves 6 to 15 ps on the replica classes, whose launch and capture already share the gated root. Of the 1,160 failing endpoints, 729 part at a replica's gated root and 359 one level below it. With every failing endpoint's clock cost set to zero, 769 of 1,159 would still fail (the worst at -36.8 ps), so regrouping the leaves could not close the grade, and the tree variants of run 014 (stronger drivers with larger clusters, and smaller clusters) gained nothing at the tree stage. The grade's tree keeps the block's settings, and the clock's only changes are the roots at the pins and cap_clk's delay buffer.

Closure then came from the repair with SLVT allowed. The grade's routed layout of release 1.2 (run 014, layout t2) met setup at SS by 26.2 ps and hold at FF by 4.2 ps in the sign-off's timing, with 5,758 SLVT cells (6.15%), fewer than the what-if's 9,996, because the repair also sized and rebuffered. Every class meets: SER and search +34.8, other +31.8, FFE +27.6, settings port +26.2, histogram +57.7. The first layout, which repaired with a 10 ps margin at global route, reached +38.5 ps but with 16,601 SLVT cells (17.8%) and +1.0 ps of hold. Hold buffers take 1.04% of cell area against 6%. The static drop, read on the routed design with the grade's power, is 2.18% on VDD and 2.53% on VSS, and the power at TT is 231.9 mW, of which 2.70 mW is leakage and 193.5 mW the macros' (estimates: typical-only SRAM views and the limits' macro power). The grade keeps the block's grid, whose drop at the block's power was 2.32% on VSS. Checked before routing, on the floorplan's grid under the clock-tree stage's cells at the bench workload's activity (``make drop-check GRADE=1500``, run 017), the grade drops 2.11% on VDD and 2.54% on VSS, within 0.07 points of the routed figures.

Release 1.5 lays the grade out again from the mended RTL with the same flow (run 028). Its sign-off timing meets setup at SS by 32.3 ps and hold at FF by 9.8 ps (run 029), with 6,773 SLVT cells (7.17%), hold buffers at 1.37% of standard-cell area, core_clk's latest late arrival at 322.8 ps at SS and scheduled groups within +9.1, -5.0 and +0.1 ps of plan. Its power at TT is 232.0 mW, of which 2.71 mW is leakage, and its static drop 2.17% on VDD and 2.53% on VSS.

The router's timer read the capture bus's hold paths about 5 ps better than OpenSTA on the same parasitics, so the ECO stage pads hold to 8 ps in that timer to leave 4 ps in the sign-off's.

Occupancy-limit proof
~~~~~~~~~~~~~~~~~~~~~

``make proof`` runs SBY (``formal/occupancy_limit.sby``, smtbmc with z3, mode prove) on a harness that instantiates ``asv_search`` with its pass and capture sequencers and ``asv_ser``, connected as in ``asv_top``, with every other input free. k-induction proves four properties, and five invariants of the two state machines that the induction needs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - meaning
   * - ``occupancy_held``
     - after ``ser_occupancy`` changes, it does not change at the next edge
   * - ``symbol_count_held``
     - after ``symbol_count`` changes, it does not change at the next edge
   * - ``starved_quiet_first_cycle``
     - the ``starved`` registers, the only reader of ``occupancy_limit``, do not load in the cycle that follows an operand change
   * - ``starved_quiet_second_cycle``
     - nor in the cycle after that

The plan's first wording, that neither operand changes at the edge after either changed, is false. Both copies are loaded at the same configuration copy and ``symbol_count`` follows one edge later, so the operands change on consecutive edges. The reader's two quiet cycles after each change are what a two-cycle setup path needs, and they cover both changes. Hold stays at the launch edge as on any one-cycle path.

The harness assumes that the core is reset in its first cycle, and that a new start request rises only after the core has shown ``core_idle`` since it last saw the previous request, which ``asv_ahb_regs`` ensures by accepting a start only with its synchronized idle high and its busy flag low. One case lies outside that assumption. When the AHB side sees a core reset during a search, a start written in the next hclk cycle can be accepted on an idle sample taken one hclk cycle before the old request falls. From the RTL, the starved registers could then load within the two cycles only if about 30 core cycles passed within that hclk cycle, which needs hclk more than 14 times slower than core_clk, against 3.75 times at the grade. This case is argued, not proved. A widened assumption was tried, that a request may also rise while the core's last ``core_idle`` is at most 12 core cycles old (three hclk cycles at the grade), with the core reset free at every cycle. Its base case passed to depth 8, but induction failed on the invariant that no pass runs while the search copies its configuration: the harness leaves the capture writer's answers free, so a search can reach its first pass within those 12 cycles, where a real capture takes about 146 ns. Proving the case needs the capture's latency as an assumption of its own, which was not written.

The proof passes in 30 to 40 s. ``make proof-mutant`` runs it on a copy of the RTL in which ``ser_occupancy`` follows the AHB register in every cycle, and passes only if the proof fails with a counterexample to one of the harness's assertions (``occupancy_held`` at step 3). It was also seen to fail as it must when an invariant is removed (undecided) and when an RTL file is missing (error). Both run in CI.
