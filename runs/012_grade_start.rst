012: where the 1.5 GHz grade starts
===================================

The grade runs core_clk at 666.6 ps in the block's slot, so every core_clk-to-core_clk setup slack of the released layout loses 74.1 ps. The plan predicted the failing classes from the worst path of each class of run 009 alone, and those classes left out whole groups of endpoints. This run times release 1.1's routed layout, with no new layout, under the grade's constraints, with every endpoint in one class, and derives the plan of means (:doc:`../doc/clocking`, section 1.5 GHz grade).

How it was run
--------------

On commit e3e9462 the 1.35 GHz flow (``make final THREADS=8``) rebuilt release 1.1's synthesized netlist and routed DEF byte for byte, with the constraints that now take the grade as a parameter. ``make grade-start`` copied that layout into the grade's folder, ran ``signoff run signoff/asv_top_1500.toml --only corners,parasitics,slack -j 4`` on it (the sign-off's own extraction and timing, 14 minutes) and then ``make worst-paths`` on the sign-off's inputs with ``ASV_GRADE=1500``. The sign-off's verdict is FAIL on slack, as expected:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 830 s
           fail setup/func/SS: -0.049224 ns (at least 0), u_search.ser_occupancy[2]$_DFFE_PP_/QN to u_ser.occupancy_limit[12]$_DFF_P_/D; 1160 of 28378 endpoints miss, by 23.69 ns in all
   PASS  corners      11 of 11 items passed, 831 s
   figures: period_ns=0.6666 setup_slack_ns=-0.049224 hold_slack_ns=0.005242

``scripts/worst_paths.py`` puts every endpoint that the timer reports in the first class whose rule its worst path meets, with a class for all the rest, and stops when the failing endpoints or the total negative slack over the classes differ from the timer's own count. Its sessions agree with the sign-off:

.. code-block:: text

   func SS: worst -49.22 ps, sign-off -49.22 ps, failing endpoints 1160, TNS -23692.5 ps
   shift SS: worst 3096.38 ps, sign-off 3096.38 ps, failing endpoints 0, TNS 0.0 ps
   func FF: worst 5.24 ps, sign-off 5.24 ps, failing endpoints 0, TNS 0.0 ps
   shift FF: worst 5.24 ps, sign-off 5.24 ps, failing endpoints 0, TNS 0.0 ps

The stop was seen to fail on a bad input: with one failing endpoint row (``u_trial_log.count[31]``, -4.98 ps) taken out of a copy of the func SS report and its end line made consistent, the script stopped with "func SS: 1159 failing endpoints over the classes, the session counts 1160". On the released constraints the same script gives run 009's figures (worst +24.88 ps func SS, +5.24 ps func FF) with no failing endpoint.

Starting table
--------------

Setup at SS and hold at FF, functional mode, in ps. Shift mode has no failing endpoint at either corner.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - TNS
     - setup SS, predicted
     - setup SS
     - hold FF
   * - SER and search
     - 1,712
     - 119
     - -3,190.7
     - -49.2
     - -49.2
     - +26.3
   * - other endpoints
     - 19,474
     - 363
     - -7,424.6
     - not predicted
     - -42.3
     - +7.0
   * - FFE
     - 2,304
     - 652
     - -12,995.2
     - -41.5
     - -41.5
     - +31.2
   * - settings port
     - 66
     - 1
     - -10.3
     - -10.3
     - -10.3
     - +34.1
   * - histogram
     - 2,560
     - 25
     - -71.7
     - -7.0
     - -7.0
     - +32.6
   * - DFE decision loop
     - 64
     - 0
     - 0
     - +190.9
     - +122.5
     - +45.1
   * - pair registers behind the capture macros
     - 512
     - 0
     - 0
     - +306.8 (estimate)
     - +76.4
     - +65.1
   * - broadcast
     - 492
     - 0
     - 0
     - +275.2
     - +275.2
     - +24.4
   * - trial-log inputs
     - 296
     - 0
     - 0
     - +239.3 (estimate)
     - +239.3 (estimate)
     - +26.6 (estimate)
   * - crossings, capture bus, AHB
     - 178, 519, 308
     - 0
     - 0
     -
     - +330.9, +489.8, +596.4
     - none, +5.2, +12.5

The DFE decision class and the pair registers read lower than the plan's figures because their endpoints' worst paths start elsewhere: the decision registers from the first-beat flag ``stage_first`` (+122.5), the pair registers from the bank select ``read_bank`` (+76.4). The failing endpoints by register group, from the same report:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst
     - endpoint registers, start registers
   * - SER and search
     - 15
     - -49.2
     - ``u_ser.occupancy_limit`` from ``u_search.ser_occupancy``
   * - SER and search
     - 71
     - -44.3
     - ``u_ser.product`` from ``u_ser.fetch_weight`` (the weight multiply)
   * - other
     - 96
     - -42.3
     - DFE ``bin`` from ``decision`` (78), ``decision_previous`` and ``feedback``
   * - FFE
     - 375
     - -41.5
     - FFE ``product`` from ``candidate_taps``
   * - SER and search
     - 4
     - -41.0
     - ``u_ser.starved`` from ``u_ser.occupancy_limit``
   * - FFE
     - 113, 86
     - -40.5, -38.2
     - FFE ``product`` from ``held`` and ``current``
   * - other
     - 29
     - -38.8
     - DFE ``h1_times_a`` from ``candidate_taps`` (27), ``feedback`` from ``h1_times_a``
   * - other
     - 138
     - -37.4
     - DFE ``slice`` from FFE ``equalized`` (107), from ``feedback`` and from the thresholds
   * - FFE
     - 78
     - -37.0
     - FFE ``equalized`` from ``product``
   * - other
     - 55
     - -34.3
     - DFE thresholds from ``feedback`` and ``candidate_level``
   * - other
     - 33
     - -24.9
     - DFE error offsets from ``bin_scale``, ``candidate_level`` and ``level_a3``
   * - SER and search
     - 29
     - -31.9 to -2.9
     - level totals, tail sums, the search's state, ``plus_wins``, ``minus_wins``, ``pick``
   * - other
     - 11
     - -16.8, -12.9
     - histogram ``beat_count`` from DFE ``bin`` and ``stage_first``
   * - histogram
     - 25
     - -7.0
     - ``counts`` from ``beat_count`` and from themselves
   * - settings port
     - 1
     - -10.3
     - ``coef_valid`` from ``coef_ready``
   * - other
     - 1
     - -5.0
     - ``u_trial_log.count`` from the pass's ``log_write``

Every worst path of a failing class launches at about 340 ps of late clock latency and captures at about 295 ps of early latency, so 45 ps go to the 5% derates on the tree, of which the common path gives back 15 to 40 ps. The cells are mostly low-threshold (29 of 33 on the FFE path, 35 of 39 on the DFE bin path), the settings port's 12 all regular; there is no SLVT cell in the layout.

What the first means reach
--------------------------

``make grade-whatif`` (``scripts/grade_whatif.tcl``) loads the same session, applies the occupancy limit's two-cycle path as an assumption, then replaces every low- and regular-threshold cell on a failing path by its SLVT twin, four rounds, re-timing after each. It keeps the placement and the parasitics and times setup at SS only.

.. list-table::
   :header-rows: 1

   * - step
     - SLVT cells
     - failing
     - TNS (ps)
     - SER and search
     - FFE
     - other
     - histogram
     - settings port
   * - released
     - 0
     - 1,160
     - -23,692.5
     - -49.2
     - -41.5
     - -42.3
     - -7.0
     - -10.3
   * - two-cycle path
     - 0
     - 1,145
     - -23,040.3
     - -44.3
     - -41.5
     - -42.3
     - -7.0
     - -10.3
   * - SLVT round 1
     - 8,791
     - 97
     - -1,054.8
     - -8.7
     - -2.8
     - -25.3
     - +0.6
     - +71.3
   * - SLVT round 2
     - 9,732
     - 27
     - -113.4
     -
     -
     - -13.5
     -
     -
   * - SLVT round 3
     - 9,985
     - 1
     - -0.9
     -
     -
     - -0.9
     -
     -
   * - SLVT round 4
     - 9,996
     - 0
     - 0
     - +0.8
     - +0.8
     - +0.15
     - +0.6
     - +71.3

The 9,996 SLVT cells are 11.4% of the 88,015 logic cells against the limit of 25%. SLVT alone closes setup with no margin, which is why the plan adds the clock and placement means before any RTL change.

Not checked
-----------

The what-if is an estimate: it moves no cell and keeps the parasitics, it does not time hold (SLVT lowers hold slack at FF), and it does not weigh leakage or the static drop. The two-cycle path is assumed there, not yet proved. Setup at FF and hold at SS were not tabled by class. The sign-off gives them overall: setup +123.7 ps func FF, hold +18.6 ps func SS. The shift mode's classes were timed but are not tabled, since none fails.

The bench of run 011 also passed gate-level simulation of the block (``signoff run signoff/asv_top.toml --only gatesim -j 6`` on commit a0f1d9d's bench with this build: 20 of 20 items, both netlists, 771 s). The grade has no netlist of its own yet. Its configuration ran the same gate-level simulation at 0.6666 ns on the block's synthesized and routed netlists, copied into its folder as its starting point (``signoff run signoff/asv_top_1500.toml --only gatesim -j 4``): 20 of 20 items, 776 s.
