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
   * - core_clk insertion delay at SS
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

scripts/clock_report.py reads each sink's clock arrival at both corners and in both modes from the routed database with the extracted SPEF, and writes the table below to ``build/layout/clock_report.rst``. Latency is the mean of the early and late arrival, which takes out the symmetric OCV derate, and insertion delay is the latest such latency. Clock-gate clock pins are nodes of the tree, so they are not counted in the skew.

.. list-table:: routed layout at SS, func mode (shift gives the same); run 008
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - core_clk insertion delay
     - 380 ps
     - 324.8 ps
   * - core_clk skew among unscheduled sinks
     - 60 ps
     - 11.0 ps
   * - cap_clk skew
     - 60 ps
     - 16.9 ps
   * - hclk skew
     - 60 ps
     - 4.9 ps
   * - capture read offset, plan -80 ps
     - within 15 ps
     - -74.5 ps (+5.5)
   * - capture write offset, plan -80 ps
     - within 15 ps
     - -70.9 ps (+9.1)
   * - trial log offset, plan -60 ps
     - within 15 ps
     - -62.8 ps (-2.8)

At FF the offsets are -42.3, -30.1 and -30.0 ps, and hold there is repaired against them.
