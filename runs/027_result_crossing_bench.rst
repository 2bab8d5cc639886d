027: the result crossing's tests, before and after the mend
===========================================================

A core reset a few ns after a run's end could that a core reset a few ns after a run's end leave STATUS.RESULT at 0 and PASS_CYCLES at 0 while the other result registers held the new run's values, and a core reset while idle followed by a search stopped before its first pass cleared PASS_CYCLES. The core cleared its result code and pass figures on a core reset, and the AHB side copied them without synchronizers once it saw run low, which it could see before the core reset. The mend (commits ada1250 and e6d9bc2) keeps them through a core reset, clears the code and the pass figures at a run's start, stops a pass that runs on after a stop from writing its figures, and makes the AHB side copy the results only when the code is nonzero, which marks a run that ended by itself, and PASS_CYCLES only when a pass ran. The testbench of commit f18a31e checks both cases. They were written from the interface's sections Registers, Resets and AHB-Lite slave and the specification's sections Search and Crossings, not from the RTL. Both run at the end of ``core_reset``, so the 1.35 GHz block and the 1.5 GHz grade keep ten runs and the ECO and revision B keep twelve.

For the crossing sweeps the bench's DSP takes every phase request but keeps coef_ready low while no phase request waits, so the setting word of tiny or start21 waits from the cycle in which it appears. The search then ends in one of four ways, the word taken, ABORT, a capture reset or a settings timeout with TIMEOUT 40. Each ending runs once on each case without a core reset, and those readings must match the model. Then core_rst_n falls for 40 ns at each core cycle of the 12 ns after the take, the ABORT write's OKAY, the fall of cap_rst_n or the timeout's nominal edge, 16 TIMEOUT core cycles after the word appears (that sweep starts two cycles early). Each search is the case whose setting and cost the registers do not hold already, so that the two readings differ. Once CORE_IDLE is 1 and CORE_RESET is 0, RESULT and the five result registers must equal the run without a reset, or RESULT 6 with every register as before the START. The last-pass case runs tiny to its end, holds core_rst_n low for 40 ns while idle, then starts tiny with its first phase request held and aborts it.

``eco/tb.patch`` and ``revision_b/tb.patch`` were regenerated as git diffs on the new testbench. Their changed lines are the same as before, only the hunk offsets and blob ids move, and both apply with ``patch -p1`` without offset or fuzz messages. ``make ECO=1 wrap-source`` and ``make REV=B revision-source`` built the patched copies.

Fail before the mend
--------------------

A worktree of commit 0897525, the unmended RTL, was given the new testbench, and ``signoff run signoff/asv_top_1500.toml --only design,bench -j 4`` was run in it. Only ``core_reset`` fails, with 29 mismatches. 28 positions read neither way, all with RESULT 0. The bench prints its first 20 mismatches, and each of them shows PASS_CYCLES 0 beside the new setting, cost and LOG_COUNT. The last-pass case reads PASS_CYCLES 0::

    FAIL  bench        14 of 15 items passed, 27 s
    MISMATCH 145943.9 ns: setting word taken, tiny, core reset at core cycle 4: RESULT 0, setting 2_80f824e8, cost 176, LOG_COUNT 2, PASS_CYCLES 00000000, where tiny ends with RESULT 1, setting 2_80f824e8, cost 176, LOG_COUNT 2, PASS_CYCLES 000d040d or, cut, RESULT 6 and RESULT 6, setting c_c90f9155, cost 27367, LOG_COUNT 2, PASS_CYCLES 000d040d
    result crossing, ABORT, tiny: core reset at core cycle 2 after ABORT's OKAY, ended by the core reset (RESULT 6)
    result crossing, ABORT, tiny: core reset at core cycle 3 after ABORT's OKAY, neither (RESULT 0)
    result crossing, setting word taken: 8 positions ended by itself, 4 by the core reset, 7 neither
    result crossing, ABORT: 9 positions ended by itself, 2 by the core reset, 7 neither
    result crossing, capture reset: 4 positions ended by itself, 9 by the core reset, 6 neither
    result crossing, settings timeout: 10 positions ended by itself, 3 by the core reset, 8 neither
    pass kept: PASS_CYCLES 000d040d after a search, 000d040d after a core reset while idle, 00000000 after RESULT 4
    core_reset: 29 mismatches, 308.4 us simulated

The same worktree under ``signoff/asv_top.toml`` (740.7 ps) fails ``core_reset`` alone with 25 mismatches, 24 positions and the last-pass case.

The assertion ``results_held`` was then copied from the mended ``rtl/asv_search.sv`` into the worktree's, in front of the search sequence, and the worktree's own testbench was run the same way. ``core_reset`` and ``resets`` fail on it and the other eight runs pass::

    fail run/test=core_reset: %Error: asv_search.sv:398: Assertion failed in asv_tb.dut.u_search.results_held: 'assert' failed.
    [24883000] %Error: asv_search.sv:398: Assertion failed in asv_tb.dut.u_search.results_held: 'assert' failed.
    [4997000] %Error: asv_search.sv:398: Assertion failed in asv_tb.dut.u_search.results_held: 'assert' failed.

The worktree was removed afterwards.

Pass after the mend
-------------------

``signoff run signoff/NAME.toml --only design,bench -j 4`` passes for all four configurations, with no position reading neither::

    asv_top_1500  PASS  bench  15 of 15 items passed, 29 s
    asv_top       PASS  bench  15 of 15 items passed, 23 s
    asv_top_eco1  PASS  bench  17 of 17 items passed, 28 s
    asv_top_b     PASS  bench  17 of 17 items passed, 29 s
    result crossing, setting word taken: 13 positions ended by itself, 4 by the core reset, 0 neither
    pass kept: PASS_CYCLES 000d040d after a search, 000d040d after a core reset while idle, 000d040d after RESULT 4

The positions below are core cycles after each ending's event.

.. list-table::
   :header-rows: 1

   * - ending
     - period
     - unmended RTL, read as neither
     - mended RTL, ended by the core reset
     - mended RTL, ended by itself
   * - setting word taken
     - 740.7 ps
     - 4 to 9
     - 0 to 3
     - 4 to 16
   * - setting word taken
     - 666.6 ps
     - 4 to 9 and 12
     - 0 to 3
     - 4 to 18
   * - ABORT
     - 740.7 ps
     - 2 to 7
     - 1
     - 2 to 16
   * - ABORT
     - 666.6 ps
     - 3 to 9
     - 1 and 2
     - 3 to 18
   * - capture reset
     - 740.7 ps
     - 8 to 12
     - 0 to 7
     - 8 to 16
   * - capture reset
     - 666.6 ps
     - 9 to 14
     - 0 to 8
     - 9 to 18
   * - settings timeout
     - 740.7 ps
     - 0 to 6
     - -2 and -1
     - 0 to 16
   * - settings timeout
     - 666.6 ps
     - 1 to 8
     - -2 to 0
     - 1 to 18
   * - last pass kept, PASS_CYCLES
     - both
     - 0x00000000
     - not applicable
     - 0x000D040D

The ECO's and revision B's copies read as the block at 740.7 ps. ``core_reset`` also passes at both periods in the four-state simulator, run by hand with the command form of ``tools/xcheck.sh`` and ``+test=core_reset``, with the same positions and readings.

Time, coverage and mutants
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - simulated time of core_reset, 740.7 ps
     - 122.1 us
     - 298.3 us
   * - simulated time of all runs, asv_top
     - 897.7 us
     - 1,073.9 us
   * - simulated time of all runs, asv_top_1500
     - not measured
     - 1,023.5 us
   * - simulated time of all runs, asv_top_eco1 and asv_top_b
     - not measured
     - 1,221.0 us and 1,394.9 us
   * - sum of the runs' wall times (sign-off's rtl_simulation_s)
     - 9.9 s (asv_top)
     - 8.9 to 12.7 s over the four configurations

The wall times were taken on a shared machine with other work running, and the new asv_top figure came out below the old one, so they show only that the runs stay far under 40 s.

``signoff run signoff/asv_top_1500.toml --only design,bench,coverage,mutants -j 4`` passes::

    PASS  coverage     4 of 4 items passed, 67 s
    lines     100 % (at least 90), 805 of 805 covered
    branches  99.706 % (at least 90), 339 of 340 covered; not rtl/asv_ahb_regs.sv:272 (cond_else)
    PASS  mutants      2 of 2 items passed, 471 s
    all       90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The survivors are 8, 15, 17 (now ``asv_search.sv`` line 432) and 103, the four of section Surviving mutants, and there is no new one. No mutant of the draw lies in the mended logic.

The branch left is the else arm of ``result <= run_kept ? result_code : 4'd6``, RESULT 6 for a run whose end the hclk side sees before the core reset. The core reset sets core_in_reset one core edge before it clears run, and both cross in one synchronizer, so in a simulation without metastability the hclk side always sees the reset first and takes RESULT 6 through its core-lost branch. The arm is kept for the block as built, where unequal wire delays or metastability can reverse the order, and it is not excluded, so branch coverage reads 99.7%.

Not checked
-----------

The netlist runs of the sign-off's gatesim check were left to the record and release runs (runs 029 and 030). ``core_reset`` now simulates about 2.4 times as long, which the gatesim and mutant checks repeat. A sample that takes a mix of old and new bits on the edge at which a value changes cannot show in a two-state simulation. The bench sees the setting word but not its request, so the timeout sweep is placed from a nominal edge, although its readings change from RESULT 6 to RESULT 3 at that edge or one cycle after it.
