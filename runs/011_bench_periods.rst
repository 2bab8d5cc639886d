011: a testbench that follows the clock periods
===============================================

The testbench was written for core_clk at 740.7 ps. Its core-reset sweeps across the start handshake and across a trial-log read stepped by a fixed 0.7407 ns, and the sweep across the arm and done exchange and the abort points after a capture converted cap_clk cycles to core cycles with a fixed ratio of 1,543/1,000. Run at 666.6 ps, the positions meant for done minus 6 to done plus 13 fell 23 to 45 core cycles before done, in mid-capture, so no reset met the crossing of done into the core and the bench still passed. The 1.5 GHz grade runs the same bench, locked, so it had to hold at any core_clk first.

Change
------

The change was written from the specification alone, not from the RTL (commit a0f1d9d). It now needs ``+period_ns`` and measures each clock's period from its first edges. Every delay, hang guard and sweep is counted in the periods in force. Where a sweep aims at an event, the event is taken from what the bench observes at the ports:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - sweep
     - reference
   * - start handshake (core reset)
     - a calibration run of the same START, positions from 2 core cycles before the hclk edge that ends START's wait state until past the phase request
   * - trial-log read (core reset)
     - the AHB address phase of the read, positions until past the read's calibrated end
   * - arm and done (core reset)
     - done seen in the core, predicted from the last beat of the frame that the capture takes (the PHY model's own), plus two cap_clk edges (input register, write of row 127) and two core_clk edges (the synchronizer), in the periods in force
   * - abort points after a capture
     - done seen in the core, plus half a pass of 1,037 cycles or 2.5 passes
   * - hresetn across a log read
     - one hclk cycle a step from two cycles before the address phase

To make the captured frame certain, the bench's DSP takes a phase request only well inside a frame during the sweeps and the abort run (``mid_frame``). The arm and done sweep fails unless its resets land on every offset from done minus 6 to done plus 13. The run list is unchanged (ten runs).

Straddling the events
---------------------

The arm and done sweep of test=core_reset prints each reset position beside the core cycle at which done is seen, both counted from the core edge that took the phase request. From ``signoff run signoff/asv_top.toml --only bench`` and ``signoff run signoff/asv_top_1500.toml --only bench`` on commit a0f1d9d:

.. list-table:: Arm and done sweep, in core cycles
   :header-rows: 1

   * - position
     - reset at 0.7407 ns
     - done seen at 0.7407 ns
     - offset
     - reset at 0.6666 ns
     - done seen at 0.6666 ns
     - offset
   * - 0
     - 0
     - 308
     - -308
     - 0
     - 417
     - -417
   * - 1 to 11
     - 1 to 11
     - 258 to 267
     - -262 to -249
     - 1 to 11
     - 382 to 391
     - -386 to -376
   * - 12
     - 89
     - 268
     - -179
     - 127
     - 383
     - -256
   * - 13
     - 173
     - 260
     - -87
     - 256
     - 385
     - -129
   * - 14 to 33
     - 250 to 270
     - 244 to 270
     - -6 to +13, each once
     - 378 to 396
     - 368 to 391
     - -6 to +13, each once

Done is seen at about 263 core cycles after the request at 0.7407 ns and 387 at 0.6666 ns (the capture is a fixed number of cap_clk cycles, so it is more core cycles at the faster clock). In a copy of the bench with probes into the design, kept outside the repository, the design's own done synchronizer rose on exactly the printed cycle in 20 of 20 iterations at each period. The other sweeps straddle their events at both periods:

.. list-table::
   :header-rows: 1

   * - sweep
     - 0.7407 ns
     - 0.6666 ns
   * - start handshake
     - 30 positions, cycles -2 to 27, phase request at 10 (no request before, request out from 10)
     - 31 positions, cycles -2 to 28, phase request at 10
   * - trial-log read
     - 28 positions, cycles 1 to 28, read ends at 21 (ERROR up to 8, OKAY from 9)
     - 30 positions, cycles 1 to 30, read ends at 23 (ERROR up to 10, OKAY from 11)
   * - abort points -3 and -4
     - 518 cycles after done seen
     - 518 cycles after done seen
   * - capture reset, arm and done
     - 27 positions, -8 to +4 cap_clk cycles around done, RESULT 5 in 27
     - the same

Seen to fail
------------

In a copy of the bench placed with the old ``capture_last_beat() * 1543 / 1000``, the run at 0.6666 ns put every reset 27 to 49 cycles before done and failed with "arm and done sweep has no core reset at done N" for N = -6 to 13. At 0.7407 ns it failed on 8 offsets too, because the old placement aimed at the last beat rather than at done seen in the core.

Results
-------

.. list-table:: ``signoff run ... --only bench,coverage,mutants -j 4``
   :header-rows: 1

   * - figure
     - signoff/asv_top.toml (0.7407 ns)
     - signoff/asv_top_1500.toml (0.6666 ns)
   * - bench
     - pass, 10 runs
     - pass, 10 runs
   * - lines, branches
     - 100% (798), 100% (333)
     - 100% (798), 100% (333)
   * - mutants, general draw
     - 27 of 30 (26 needed)
     - 27 of 30
   * - mutants, control draw
     - 19 of 20 (14 needed), one more proved equivalent
     - 19 of 20, one more proved equivalent
   * - survivors
     - 8, 15, 17, 103
     - 8, 15, 17, 103

The survivors are the four of :doc:`../doc/verification`, section Surviving mutants, so there is no new one. The ten runs take 12.1 s of simulation together at 0.7407 ns and 11.7 s at 0.6666 ns (sum of Verilator's wall times, 894 and 848 us simulated); the bench check's own time, 38 to 62 s, also holds the compile and varies with the build folder and the machine's load. The bench figures (pass 1,037 cycles, fill 13) did not move, and coverage and mutants are not among the recorded figures of runs/signoff.csv, so no ``--record`` run was needed.

Not checked here: the bench's latency of done into the core is the specification's, and the prediction is compared with the bench's own model of the frame, so it would not notice a design whose latency differed by a cycle (the printed table would show it). The labels printed beside the start and log-read sweeps are evidence, not checks. Gate-level simulation of the new bench is reported in run 012.
