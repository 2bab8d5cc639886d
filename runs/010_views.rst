010: hand-off views that hold the port timing, release 1.1
==========================================================

Release 1.0's hand-off could not be used as delivered. Its parasitics were the router's own extraction, which moved port slacks by up to 12.7 ps against the sign-off's, and its timing models were optimistic on output hold by up to 47 ps and on ``hrdata`` setup by up to 28.5 ps. This run replaces both and hands over models of shift mode too. The RTL and the routed layout did not change: the flow rebuilt run 009's routed DEF byte for byte, so every figure of the sign-off stands and no record run was needed.

Extraction
----------

``scripts/spef_compare.py`` compared the router's SPEF of run 009 with the sign-off's on the same DEF. The router's held 90.16 pF of net capacitance against 80.84 pF, a median of 16% more a net (9 and 11% on two short nets, 1.6 to 4.3% on four long ones), with 2% less resistance, and neither cut resistances on the technology layers nor any of its extraction options changed its output. The sign-off runs OpenROAD's extractor with the platform's rules and via resistances. The final stage now does the same in ``flow/extract.tcl`` (commit a539a34), and its SPEF equals the sign-off's byte for byte apart from the date line. The traced nets and the reasons are in :doc:`../doc/integration`, section Extraction.

``make worst-paths`` was run on the sign-off folder of run 009's layout with each extraction (``WORST_PATHS_SPEF``). With the flow's new SPEF every report equals the one on the sign-off's own SPEF, so each class lies 0.00 ps from the sign-off's figure.

.. list-table:: Worst slack by class, run 009 layout, in ps
   :header-rows: 1

   * - class
     - setup func SS, sign-off and flow now
     - setup func SS, router's SPEF
     - hold func FF, sign-off and flow now
     - hold func FF, router's SPEF
   * - capture macro read to pair register
     - 380.91
     - 378.04
     - 142.36
     - 141.86
   * - broadcast across the corner
     - 349.28
     - 340.97
     - 24.42
     - 26.36
   * - FFE arithmetic
     - 32.58
     - 26.48
     - 31.21
     - 31.77
   * - DFE decision loop
     - 265.00
     - 258.58
     - 91.32
     - 92.68
   * - histogram update
     - 67.08
     - 61.43
     - 32.57
     - 33.42
   * - SER estimator and search controller
     - 24.88
     - 19.56
     - 26.31
     - 26.50
   * - trial-log write
     - 313.36
     - 305.22
     - 26.55
     - 28.29
   * - capture bus inputs
     - 489.79
     - 488.18
     - 5.24
     - 6.52
   * - settings port
     - 63.77
     - 62.20
     - 34.06
     - 34.65
   * - AHB ports
     - 596.38
     - 586.62
     - 12.48
     - 12.62
   * - crossing bounds
     - 404.88
     - 399.32
     -
     -

The router's parasitics lost up to 9.8 ps of setup (AHB ports) and gave up to 1.9 ps of hold that the sign-off does not see (broadcast across the corner). The final stage's summary now reads the sign-off's +24.88 ps of setup and +5.18 ps of hold, where it read +19.46 and +5.92 ps.

Timing models
-------------

Two arcs were traced in the layout tool's models of run 009 against the block at SS. ``coef_data[63]``'s early arc from the clock pin was 450.7 ps where the block's early path is 412.6 ps, because the writer puts the late clock insertion on the early arcs. ``hrdata[2]``'s late path is 765.0 ps from the clock pin (from ``u_ahb.data_index[1]`` through eight cells), and the writer's late arc lacked the 5% late derate: models written with the constraints' derates and with every derate at 1.0 are equal on all 107 output pins and differ on every input and clock pin. The FF arcs were read from the same models and were not traced further.

``scripts/model_characterize.tcl`` now characterizes the routed block in OpenSTA for each mode and corner, and ``scripts/model_liberty.py`` writes the four models (:doc:`../doc/integration`, section Timing models). Two faults of the first characterizations were found and fixed before the models were committed. A port load set after a timing update dropped the port net's parasitics, so the settings outputs read 7 to 12 ps fast, until the SPEF was read again after each load. The wrapper's clock at a model pin was first the block's arrival at the port net's first load less the ideal ramp's wire delay, which left core_clk 5 to 7 ps off, and is now calibrated at one register near the mean arrival.

The read-back compares every port's worst setup and hold slack in the wrapper with the block's own. Run 009's models failed 199 checks under the rule of that release, which allowed 16 ps. The new models pass all 5,536 checks of both modes and corners under the rule of 3 ps above and 10 ps below.

.. list-table:: Model minus block, largest over the group, in ps (run 009: run 009's models at SS and FF; run 010: the larger of func and shift)
   :header-rows: 1

   * - port group
     - run 009 setup
     - run 009 hold
     - run 010 setup
     - run 010 hold
   * - capture bus
     - +6.7
     - +6.0
     - +0.1
     - +0.7
   * - settings outputs
     - +11.0
     - +40.2
     - +0.0
     - +0.0
   * - settings input
     - +9.8
     - -10.9
     - +0.0
     - +0.5
   * - AHB inputs
     - +3.3
     - -1.7
     - +0.0
     - +0.7
   * - AHB outputs
     - +28.5
     - +27.7
     - +0.0
     - +0.0
   * - scan chain ends
     - +23.5
     - +47.0
     - +0.0
     - +1.0

The run 009 columns come from the read-back of run 008's models, which run 009 rebuilt byte for byte, with the sign-off's parasitics. The first read-back of shift mode missed 71 hold checks by 0.3 ps, because the block session chose the core_clk reference register again after releasing ``scan_mode`` and took one 3.27 ps earlier than the constraints had. The session now keeps the constraints' choice (commit 1d46220), and the numbers above are from the mended session.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --release"`` ran in a fresh clone of commit af37d1d with an empty HOME and an empty build folder, in 108 minutes. It rebuilt synthesis, the layout, the GDS and the views, and the synthesized netlist, the routed DEF and the four models came out byte for byte as in the working build. The sign-off read::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  slack        36 of 36 items passed, 631 s
    PASS  ir           2 of 2 items passed, 2642 s
    PASS  drc          3 of 3 items passed, 3066 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=43350 ... cell_area_um2=12915 ... power_mw=211.28 period_ns=0.7407 setup_slack_ns=0.024876 hold_slack_ns=0.005242 ...
    SIGNOFF PASS asv_top: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Nothing was open, and the figures are run 009's, so the record check passed and runs/signoff.csv stands. The lock check had nothing to compare, because no locked limits stood beside the clone. On the working checkout of the same commit, ``signoff run --only lock`` passed (2 of 2). The project's checks passed on the same build: the scan shift, the clock report with no miss, the cell mix, the floorplan check (23 of 23) and the X check. Before the read-back started, the clone was brought to commit 1d46220, which changes only the read-back's block session, and ``make -j 4 views-check`` then passed on the same build::

    views layout: 0 missed
    views netlist: 0 missed
    equivalence: eqcheck exit 0 (0 is a proof)
    views route: 699 nets, 0 unrouted, 0 router violations
    largest model slack above the block's: hold +0.96 ps, setup +0.11 ps
    port misses: 0 timed in one session only, 0 negative model slack, 0 model above block, 0 model below block
    views timing: 0 missed

What failed or went unchecked
-----------------------------

- The models were read back in OpenSTA alone, with the constraints' driving cell and 4 fF loads. Other drivers and loads rely on the tables.
- A model's clock pin is a lumped capacitance. A trial with a driving cell on the model's cap_clk pin read the capture bus up to 20 ps optimistic at SS, since the cap_clk port net reaches the capture macros unbuffered. That trial used the first characterization and was not repeated.
- The wrapper's clock arrival at a model pin is calibrated at one register of each clock, so the read-back shows the models' error at the other registers relative to it, not an absolute arrival.
- CI was not run here on the new commits. Its final stage now runs the OpenROAD extraction, which was run on its own in this session.
