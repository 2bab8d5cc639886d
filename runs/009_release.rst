009: closure under the frozen outline, release 1.0
==================================================

The limits gained the frozen outline as a goal (die area at most 43,350 um2), and the pending list lost its last row, cells_limit, because nothing fails under it (commit 798758f). The layout scripts did not change, so this run checks that the signed-off layout of run 008 holds under the completed limits and at the release bars, and it carries the closure records: the worst paths by class below, the clock tables and the hold buffers of :doc:`../doc/clocking`, and the read-back of the views in :doc:`../doc/integration`.

A first attempt gave both options to one run, ``make signoff SIGNOFF_FLAGS="-j 8 --record --release"``, and the sign-off refused it after the flow had rebuilt the layout (9 minutes)::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record and the release were then run apart, each with ``make signoff THREADS=8`` in a fresh clone with an empty HOME and an empty build folder, so each rebuilt synthesis, the layout, the GDS and the views and ran the project's own checks after the sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - SIGNOFF_FLAGS
     - time
     - verdict
   * - release, first
     - 798758f
     - ``-j 8 --release``
     - 52 min
     - SIGNOFF PASS, 29 passed, release; project checks pass
   * - record
     - 64ff3dc
     - ``-j 8 --record``
     - 50 min
     - SIGNOFF PASS, 28 passed (record not applicable in the run that writes it); project checks pass
   * - release, final
     - 8860f8d
     - ``-j 8 --release``
     - 46 min
     - SIGNOFF PASS, 29 passed, release; project checks pass

Each clean clone rebuilt the synthesized netlist and the routed DEF of run 008 byte for byte (equal SHA-256), so every figure of run 008 holds and the record run rewrote runs/signoff.csv with the same figures. The first release run read::

    PASS  slack        36 of 36 items passed, 734 s
    PASS  ir           2 of 2 items passed, 2692 s
    PASS  drc          3 of 3 items passed, 2888 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=43350 ... cell_area_um2=12915 ... power_mw=211.28 period_ns=0.7407 setup_slack_ns=0.024876 hold_slack_ns=0.005242 ...
    SIGNOFF PASS asv_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final release run, on the commit that carries the views read-back, gave the same figures, 29 checks passed and nothing open (its report's release flag is set). The die-area goal reads 43350 (at most 43350). Against run 008, the record check now passes where run 008, which wrote the record, had it not applicable.

The views changed between the first and the final release run (commit 74a9003), and the layout did not. The read-back of run 008's views found that an integrator's router could not reach the pins on the notch edges through the abstract, which covered the whole L while those pins end 0.1 um inside the edge (651 router violations with all 699 ports wired), and that the netlist view held the fill, decap and tap cells. The abstract now shows the drawn shapes in a band of 1 um inside each notch edge, and the netlist view leaves the physical-only cells out and is proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (commit ae3d4fe)
     - run 009
   * - setup slack, func SS
     - +24.9 ps
     - +24.9 ps
   * - hold slack, func FF
     - +5.2 ps
     - +5.2 ps
   * - static drop VDD, VSS
     - 2.00%, 2.32%
     - 2.00%, 2.32%
   * - placed cells, standard-cell area
     - 87,995, 12,915 um2
     - 87,995, 12,915 um2
   * - die area goal
     - not a limit
     - 43,350 of 43,350 um2
   * - signoff/pending
     - cells_limit
     - empty
   * - views read back, router violations at the notch (699 ports)
     - 651
     - 0
   * - netlist view, instances
     - 191,631 (fill, decap, tap included)
     - 88,015 (87,995 standard cells and 20 macros)

Project checks
--------------

The project's checks passed after each sign-off. The record run's clock report and cell mix, which now give the scheduled groups' latencies, the insertion delay in both readings and the hold buffers at the macros, read the same figures as :doc:`../doc/clocking` gives for run 008::

    func slow core_clk: 12445 sinks, latency 165.6 / 318.7 / 324.8 ps, late 347.5 ps, skew 11.0 ps
    func slow capture_read: latency 244.3 ps, planned 238.9 ps (offset -74.5 ps, planned -80 ps), error +5.5 ps
    func slow capture_write: latency 148.2 ps, planned 139.0 ps (offset -70.9 ps, planned -80 ps), error +9.1 ps
    func slow trial_log: latency 256.0 ps, planned 258.9 ps (offset -62.8 ps, planned -60 ps), error -2.8 ps
    clock report: 0 misses
    hold buffers 1678, area 130.1 um2 (1.01% of standard-cell area, limit 6%)
    hold buffers before capture write pins 29, area 2.3 um2, 20 pins delayed
    scan shift passed on build/layout/5_final.v
    floorplan: 23 figures met, 0 missed

Worst paths
-----------

The layout of runs 008 and 009 signs off with a worst setup slack of 24.9 ps (func mode, SS) and a worst hold slack of 5.2 ps (FF, both modes). The sign-off's timing reports list only the worst few paths of each path group, so this section groups the paths along the data flow and gives the worst setup path at SS and the worst hold path at FF of each group, in both modes. The figures below come from the sign-off data of this run's release run (``make worst-paths`` on its build), which equal those of run 008 to the last digit, since the layout is the same.

Path classes
~~~~~~~~~~~~

A class is a set of ``report_checks`` filters written as queries on the routed netlist, and its worst path is the worst over those filters. Register names are matched on their data pins (``D``), so the scan-chain paths into ``SI`` fall in no class except the ports and macros. The names are those of the flat routed netlist, where synthesis joins the RTL hierarchy with dots.

.. list-table:: Path classes
   :header-rows: 1
   :widths: 22 78

   * - class
     - paths
   * - 1 capture macro read
     - from the read clock pins ``g_bank*.u_macro/rclk`` of the 16 capture macros to the per-pair registers ``u_replay.pair_data*/D``
   * - 2 broadcast across the corner
     - from the replay reader's corner and broadcast registers ``u_replay.corner_*`` and ``u_replay.beat_*`` to ``u_replay.beat_*/D`` and every register of ``g_replica*.u_replica``
   * - 3 FFE
     - from ``g_replica*.u_replica.u_ffe.*`` and the candidate taps ``g_replica*.u_replica.candidate_taps*`` to ``g_replica*.u_replica.u_ffe.*/D``
   * - 4 DFE decision loop
     - from ``g_replica*.u_replica.u_dfe.decision[*`` to the same registers' ``D`` pins
   * - 5 histogram update
     - every path to the bin counters ``g_replica*.u_replica.u_histogram.counts*/D``
   * - 6 SER and search
     - paths launched by core_clk to ``u_ser.*/D`` and ``u_search.*/D``
   * - 7 trial-log write
     - every path to the four trial-log macros ``u_trial_log.g_log*.u_macro``
   * - 8a capture bus
     - from ``cap_data*``, ``cap_phase*`` and ``cap_valid`` (cap_clk)
   * - 8b settings port
     - to ``coef_data*`` and ``coef_valid``, and from ``coef_ready`` (core_clk)
   * - 8c AHB
     - from ``hsel``, ``haddr*``, ``htrans*``, ``hwrite``, ``hsize*``, ``hwdata*``, ``hready`` and ``hresetn``, and to ``hrdata*``, ``hreadyout`` and ``hresp`` (hclk)
   * - 9 crossing bounds
     - from each clock to each other clock, which the constraints bound with ``set_max_delay``

The crossings are false paths for hold and the constraints hold no ``set_min_delay``, so class 9 has no hold row. The reset ports (``core_rst_n``, ``cap_rst_n``) and the scan ports are in no class.

Timing session
~~~~~~~~~~~~~~

``make worst-paths`` runs ``scripts/worst_paths.tcl`` once for each of func SS, shift SS, func FF and shift FF, each in its own OpenROAD session with 4 threads, and ``scripts/worst_paths.py`` turns the reports into the tables below. The session loads what the sign-off's timing check loads for that corner:

- the ASAP7 NLDM libraries of the corner, with the sign-off's own edited copies of the sequential libraries in place of the kit's (the SLVT libraries are read too, and no SLVT cell is placed),
- the typical-only views of ``fakeregfile_128x64`` and ``fakeram_256x64`` at both corners,
- the sign-off's exported DEF of the routed layout and the parasitics that the sign-off extracted from it (``parasitics/SS.spef`` or ``FF.spef`` of the sign-off folder), not the flow's SPEF,
- ``constraints/func.sdc`` or ``shift.sdc``, which carry the 5% OCV derate and the macros' 10% derate, with propagated clocks, on-chip-variation analysis and recovery, removal and clock-gating checks enabled.

The parasitics are read once before the constraints and once after them, as the sign-off does, because the constraints ask for clock arrivals while they are read. The layout and sign-off folders are arguments, so the same target times another run::

    make worst-paths LAYOUT_DIR=<build>/layout SIGNOFF_DIR=<build>/signoff/asv_top WORST_PATHS_DIR=<folder>

The script stops with an error where the parasitics are older than the layout's ``5_final.def``, where a class matches no path, where a report line is not understood or the parts of a path do not add up to the timer's arrival, required time and slack, and where the unfiltered worst slack of a session lies more than 0.5 ps from the sign-off's own figure.

.. list-table:: Worst slack of the session against the sign-off, run 009, ps
   :header-rows: 1

   * - session
     - this session
     - sign-off
   * - setup, func SS
     - 24.8757
     - 24.876
   * - setup, shift SS
     - 3096.3777
     - 3096.378
   * - hold, func FF
     - 5.2423
     - 5.242
   * - hold, shift FF
     - 5.2423
     - 5.242

The router's own timer was tried first, since it loads and times the design in about 10 s against about 5 minutes in OpenROAD. On the same inputs it gave 24.13 ps for func SS, 0.75 ps below the sign-off, with its worst path ending at ``u_ser.occupancy_limit[25]``. On that path the two timers agree within 0.16 ps on every data-path arc but one, the falling arc from B1 to Y of ``u_ser._07365_`` (AO33x2), which took 57.34 ps in the router's timer and 52.28 ps in OpenROAD (its 49.79 ps table value with the 5% derate). The router's own arc report lists the same 49.79 ps, so the cause of the difference lies inside the router's timer and was not found. Its hold figure at FF (5.23 ps) agreed within 0.02 ps. The sessions therefore run in OpenROAD, whose timer is the sign-off's. Plain ``sta`` was not used, because it cannot read the DEF, and the constraints' clock-arrival helper leaves the macro clock pins out of the mean arrival only where the layout database is loaded.

Parts of a path
~~~~~~~~~~~~~~~

Cell is the sum of the cell arcs on the data path, including the clock-to-output arc of the launching register or macro and the driving cell of an input port. Wire is the sum of the net delays on the data path. Skew is the capture clock latency minus the launch clock latency plus the reconvergence credit, where the latency of a port is that of the register that its delay refers to. Clock is what skew and uncertainty together take from the slack, so a negative figure gives slack back. The dominant part is the largest of cell, wire and clock in magnitude. Input and output delays, setup and hold times and ``set_max_delay`` bounds are the remainder. Paths through an SRAM macro are marked as estimates, since the macros' views are typical only and are timed under a 10% derate. Register names are shown without the cell suffix that synthesis appends (``$_DFF_P_``).

Setup
~~~~~

A core_clk period cut by 5% (to about 705 ps) takes 35.7 ps from every core_clk setup slack, so in the table below classes 3 and 6 would fail and the others would keep at least 28 ps.

.. list-table:: Setup at SS, run 009, ps
   :header-rows: 1

   * - class
     - mode
     - start point
     - end point
     - slack
     - cell
     - wire
     - clock
     - dominant
   * - 1 capture macro read
     - func
     - ``g_bank[1].g_macro[3].u_sram.u_macro``
     - ``u_replay.pair_data[255]``
     - 380.9 (estimate)
     - 326.9
     - 5.7
     - -29.6
     - cell
   * - 2 broadcast across the corner
     - func
     - ``u_replay.beat_first[0]``
     - ``g_replica[1].u_replica.u_ffe.held[9]``
     - 349.3
     - 295.5
     - 20.9
     - 46.9
     - cell
   * - 3 FFE
     - func
     - ``g_replica[0].u_replica.candidate_taps[1]``
     - ``g_replica[0].u_replica.u_ffe.product[402]``
     - 32.6
     - 610.1
     - 37.2
     - 37.4
     - cell
   * - 4 DFE decision loop
     - func
     - ``g_replica[2].u_replica.u_dfe.decision[15]``
     - ``g_replica[2].u_replica.u_dfe.decision[5]``
     - 265.0
     - 402.7
     - 7.2
     - 40.4
     - cell
   * - 5 histogram update
     - func
     - ``g_replica[3].u_replica.u_histogram.beat_count[96]``
     - ``g_replica[3].u_replica.u_histogram.counts[487]``
     - 67.1
     - 608.0
     - 2.6
     - 28.3
     - cell
   * - 6 SER and search
     - func
     - ``u_search.ser_occupancy[2]``
     - ``u_ser.occupancy_limit[12]``
     - 24.9
     - 622.6
     - 2.9
     - 57.3
     - cell
   * - 7 trial-log write
     - func
     - ``u_trial_log.sram_row[4]``
     - ``u_trial_log.g_log[3].u_sram.u_macro``
     - 313.4 (estimate)
     - 231.0
     - 44.3
     - 102.0
     - cell
   * - 8a capture bus
     - func
     - ``cap_data[297]``
     - ``u_cap_writer.beat_data[297]``
     - 489.8
     - 135.1
     - 11.9
     - 69.8
     - cell
   * - 8b settings port
     - func
     - ``coef_ready``
     - ``u_search.u_capture.coef_valid``
     - 63.8
     - 185.9
     - 3.2
     - 66.4
     - cell
   * - 8c AHB
     - func
     - ``u_ahb.data_index[1]``
     - ``hrdata[27]``
     - 596.4
     - 712.6
     - 14.7
     - 76.3
     - cell
   * - 9 crossing bounds
     - func
     - ``u_search.centre[24]``
     - ``u_ahb.setting[24]``
     - 404.9
     - 298.4
     - 3.2
     - 0.0
     - cell
   * - 1 capture macro read
     - shift
     - ``g_bank[1].g_macro[3].u_sram.u_macro``
     - ``u_replay.pair_data[255]``
     - 4640.2 (estimate)
     - 326.9
     - 5.7
     - -29.6
     - cell
   * - 2 broadcast across the corner
     - shift
     - ``u_replay.beat_first[0]``
     - ``g_replica[1].u_replica.u_ffe.held[9]``
     - 4608.6
     - 295.5
     - 20.9
     - 46.9
     - cell
   * - 3 FFE
     - shift
     - ``g_replica[0].u_replica.candidate_taps[1]``
     - ``g_replica[0].u_replica.u_ffe.product[402]``
     - 4291.9
     - 610.1
     - 37.2
     - 37.4
     - cell
   * - 4 DFE decision loop
     - shift
     - ``g_replica[2].u_replica.u_dfe.decision[15]``
     - ``g_replica[2].u_replica.u_dfe.decision[5]``
     - 4524.3
     - 402.7
     - 7.2
     - 40.4
     - cell
   * - 5 histogram update
     - shift
     - ``g_replica[3].u_replica.u_histogram.beat_count[96]``
     - ``g_replica[3].u_replica.u_histogram.counts[487]``
     - 4326.4
     - 608.0
     - 2.6
     - 28.3
     - cell
   * - 6 SER and search
     - shift
     - ``u_search.ser_occupancy[2]``
     - ``u_ser.occupancy_limit[12]``
     - 4284.2
     - 622.6
     - 2.9
     - 57.3
     - cell
   * - 7 trial-log write
     - shift
     - ``u_trial_log.sram_row[4]``
     - ``u_trial_log.g_log[3].u_sram.u_macro``
     - 4572.7 (estimate)
     - 231.0
     - 44.3
     - 102.0
     - cell
   * - 8a capture bus
     - shift
     - ``cap_data[297]``
     - ``u_cap_writer.beat_data[297]``
     - 4347.0
     - 135.1
     - 11.9
     - 69.8
     - cell
   * - 8b settings port
     - shift
     - ``coef_ready``
     - ``u_search.u_capture.coef_valid``
     - 4323.1
     - 185.9
     - 3.2
     - 66.4
     - cell
   * - 8c AHB
     - shift
     - ``u_ahb.data_index[1]``
     - ``hrdata[27]``
     - 3096.4
     - 712.6
     - 14.7
     - 76.3
     - cell
   * - 9 crossing bounds
     - shift
     - ``u_ahb.log_read_word[1]``
     - ``u_trial_log.sram_enable[1]``
     - 4604.5
     - 342.5
     - 7.4
     - 0.0
     - cell

In shift mode every clock runs at 5,000 ps, so each class keeps its func path with more than 3 ns of slack. The worst shift setup path is the AHB read data output, which keeps its 1,100 ps output delay in a 5,000 ps period.

Every class is dominated by cell delay. The classes behave as follows:

1. The capture macro read is limited by the macro's read arc (239.8 ps, the typical view with its 10% derate) and the bank-select gate in front of the pair register, and the -80 ps read offset gives it 51.6 ps of skew. It keeps about 345 ps at 705 ps and needs nothing.
2. The broadcast is limited by the fan-out of ``beat_first``, through two inverters, to the clear of the held samples in every replica's FFE, and it has the largest wire share of the core classes (20.9 ps) because it turns the corner. It keeps about 314 ps at 705 ps and needs nothing.
3. The FFE is limited by the signed 6 x 8-bit products of stage 6, a chain of full adders from the candidate taps. It would fail by about 3 ps at 705 ps, and the first thing to try is repair at the shorter period with SLVT cells on these chains, since SLVT cells are at 0% of their 25% allowance.
4. The DFE decision loop is limited by the four-way select of the precomputed decisions by ``decision[7]``, which the lookahead leaves as the only logic in the loop. It keeps about 229 ps at 705 ps and needs nothing.
5. The histogram update is limited by the 20-bit saturating add of the beat count to each bin counter. It keeps about 31 ps at 705 ps, and a carry-select split of the adder would be tried first if more margin were wanted.
6. The SER and search class is limited by the occupancy limit ``q N``, a multiply of the programmed occupancy by the capture count in one cycle, and it holds the block's worst setup path. It would fail by about 11 ps at 705 ps. Because both operands are configuration that is held while a search runs, the first thing to try is a two-cycle path exception from ``u_search.ser_occupancy`` and ``u_search.ser_captures_less_one`` to ``u_ser.occupancy_limit`` with that reason written down.
7. The trial-log write is limited by the record address fan-out to the macro (estimate), by the -60 ps log offset, which costs it 80 ps of skew, and by the macro's 50 ps setup time. It keeps about 278 ps at 705 ps and needs nothing.
8. The capture bus and AHB paths are timed on cap_clk and hclk, so a shorter core_clk period leaves them as they are. The settings port is limited by the 400 ps input delay of ``coef_ready`` ahead of the ``coef_valid`` logic and keeps about 28 ps at 705 ps, and its outputs keep about 140 ps. Nothing is needed.
9. The crossing bounds are limited by the 740 ps ``set_max_delay`` values of the constraints, which do not follow the period. The worst, the search centre into the AHB setting register, keeps 404.9 ps.

Hold
~~~~

.. list-table:: Hold at FF, run 009, ps
   :header-rows: 1

   * - class
     - mode
     - start point
     - end point
     - slack
     - cell
     - wire
     - clock
     - dominant
   * - 1 capture macro read
     - func
     - ``g_bank[1].g_macro[2].u_sram.u_macro``
     - ``u_replay.pair_data[129]``
     - 142.4 (estimate)
     - 211.1
     - 0.2
     - 66.2
     - cell
   * - 2 broadcast across the corner
     - func
     - ``u_replay.corner_data[21]``
     - ``u_replay.beat_data[85]``
     - 24.4
     - 50.5
     - 0.6
     - 25.7
     - cell
   * - 3 FFE
     - func
     - ``g_replica[1].u_replica.u_ffe.product[434]``
     - ``g_replica[1].u_replica.u_ffe.equalized[112]``
     - 31.2
     - 47.8
     - 0.3
     - 11.3
     - cell
   * - 4 DFE decision loop
     - func
     - ``g_replica[3].u_replica.u_dfe.decision[14]``
     - ``g_replica[3].u_replica.u_dfe.decision[5]``
     - 91.3
     - 104.9
     - 2.0
     - 15.0
     - cell
   * - 5 histogram update
     - func
     - ``g_replica[1].u_replica.u_histogram.beat_count[40]``
     - ``g_replica[1].u_replica.u_histogram.counts[200]``
     - 32.6
     - 54.5
     - 0.3
     - 16.6
     - cell
   * - 6 SER and search
     - func
     - ``u_ser.product[100]``
     - ``u_ser.total[100]``
     - 26.3
     - 58.2
     - 0.4
     - 27.6
     - cell
   * - 7 trial-log write
     - func
     - ``u_trial_log.sram_data[63]``
     - ``u_trial_log.g_log[0].u_sram.u_macro``
     - 26.6 (estimate)
     - 58.0
     - 0.8
     - -17.7
     - cell
   * - 8a capture bus
     - func
     - ``cap_data[257]``
     - ``u_cap_writer.beat_data[257]``
     - 5.2
     - 30.9
     - 2.7
     - 25.6
     - cell
   * - 8b settings port
     - func
     - ``coef_ready``
     - ``u_search.u_capture.coef_valid``
     - 34.1
     - 71.0
     - 2.8
     - 35.2
     - cell
   * - 8c AHB
     - func
     - ``hresetn``
     - ``u_ahb.u_reset.stage1``
     - 12.5
     - 32.6
     - 0.2
     - 17.7
     - cell
   * - 1 capture macro read
     - shift
     - ``g_bank[1].g_macro[2].u_sram.u_macro``
     - ``u_replay.pair_data[129]``
     - 142.4 (estimate)
     - 211.1
     - 0.2
     - 66.2
     - cell
   * - 2 broadcast across the corner
     - shift
     - ``u_replay.corner_data[21]``
     - ``u_replay.beat_data[85]``
     - 24.4
     - 50.5
     - 0.6
     - 25.7
     - cell
   * - 3 FFE
     - shift
     - ``g_replica[1].u_replica.u_ffe.product[434]``
     - ``g_replica[1].u_replica.u_ffe.equalized[112]``
     - 31.2
     - 47.8
     - 0.3
     - 11.3
     - cell
   * - 4 DFE decision loop
     - shift
     - ``g_replica[3].u_replica.u_dfe.decision[14]``
     - ``g_replica[3].u_replica.u_dfe.decision[5]``
     - 91.3
     - 104.9
     - 2.0
     - 15.0
     - cell
   * - 5 histogram update
     - shift
     - ``g_replica[1].u_replica.u_histogram.beat_count[40]``
     - ``g_replica[1].u_replica.u_histogram.counts[200]``
     - 32.6
     - 54.5
     - 0.3
     - 16.6
     - cell
   * - 6 SER and search
     - shift
     - ``u_ser.product[100]``
     - ``u_ser.total[100]``
     - 26.3
     - 58.2
     - 0.4
     - 27.6
     - cell
   * - 7 trial-log write
     - shift
     - ``u_trial_log.sram_data[63]``
     - ``u_trial_log.g_log[0].u_sram.u_macro``
     - 26.6 (estimate)
     - 58.0
     - 0.8
     - -17.7
     - cell
   * - 8a capture bus
     - shift
     - ``cap_data[257]``
     - ``u_cap_writer.beat_data[257]``
     - 5.2
     - 30.9
     - 2.7
     - 25.6
     - cell
   * - 8b settings port
     - shift
     - ``coef_ready``
     - ``u_search.u_capture.coef_valid``
     - 34.1
     - 71.0
     - 2.8
     - 35.2
     - cell
   * - 8c AHB
     - shift
     - ``hresetn``
     - ``u_ahb.u_reset.stage1``
     - 12.5
     - 32.6
     - 0.2
     - 17.7
     - cell

The hold paths are the same in both modes, because the shift constraints change only the periods, the setup budgets and the scan enables. A shorter core_clk period leaves hold as it is.

The tightest hold is the capture bus (5.2 ps), where a 0 ps minimum input delay meets a capturing register whose clock arrives 17.6 ps after the reference register's, and a hold buffer on the input carries the path. The AHB reset input (12.5 ps) is limited in the same way. The broadcast hold (24.4 ps) is the single-gate step from the corner register to the broadcast copies, and the SER, histogram and FFE holds (26 to 33 ps) are short adder or register-to-register steps against 11 to 28 ps of skew and uncertainty. The trial-log write gains 17.7 ps from the early macro clock, and the capture macro read keeps 142 ps behind its read arc (both estimates).

Report excerpts
~~~~~~~~~~~~~~~

The worst setup path of the block, class 6 in func mode at SS (run 009), passes two full adders of the occupancy multiply::

    Startpoint: u_search.ser_occupancy[2]$_DFFE_PP_
    Endpoint: u_ser.occupancy_limit[12]$_DFF_P_
     343.4004  343.4004   clock network delay (propagated)
      61.3497  404.7502 v u_search.ser_occupancy[2]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
      70.3914  653.5061 v u_ser._07274_/SN (FAx1_ASAP7_75t_L)
      76.2999  729.8971 v u_ser._07290_/SN (FAx1_ASAP7_75t_L)
       0.0545  968.8822 ^ u_ser.occupancy_limit[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     292.7105 1033.4105   clock network delay (propagated)
                24.8757   slack (MET)

The FFE product path of class 3 at func SS (run 009) runs from the candidate tap through a chain of full adders::

    Startpoint: g_replica[0].u_replica.candidate_taps[1]$_DFFE_PP_
    Endpoint: g_replica[0].u_replica.u_ffe.product[402]$_DFF_P_
      65.5365  655.5332 v g_replica[0].u_replica._28238_/SN (FAx1_ASAP7_75t_L)
      61.6771  717.2998 ^ g_replica[0].u_replica._28239_/CON (FAx1_ASAP7_75t_L)
      28.0188  745.3185 v g_replica[0].u_replica._28239_/SN (FAx1_ASAP7_75t_L)
       0.0465  990.3723 v g_replica[0].u_replica.u_ffe.product[402]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                32.5758   slack (MET)

The trial-log write of class 7 at func SS (run 009, estimate) shows the early macro clock::

     335.2179  335.2179   clock network delay (propagated)
      43.2807  610.5075 ^ u_trial_log.g_log[3].u_sram.u_macro/addr_in[4] (fakeram_256x64)
     239.8171  980.5170   clock network delay (propagated)
     -50.0000  923.8717   library setup time
               313.3642   slack (MET)

The worst hold of the block, class 8a at func FF (run 009), carries one hold buffer::

      96.5982   96.5982   clock network delay (propagated)
       0.0000   96.5982 v input external delay
      15.5232  112.6818 v input4067/Y (BUFx2_ASAP7_75t_R)
      14.8489  130.1596 v hold7620/Y (BUFx2_ASAP7_75t_R)
     114.1541  114.1541   clock network delay (propagated)
       8.0000  122.1541   clock uncertainty
                 5.2423   slack (MET)

What was not checked
~~~~~~~~~~~~~~~~~~~~

Hold was timed at FF alone and setup at SS alone, so the sign-off's hold figure at SS (18.6 ps) and setup figure at FF are not reproduced here. The classes cover the data flow named above. The reset and scan ports, the scan-chain paths into ``SI``, the FFE outputs into the DFE slicers, the rest of the DFE and the paths into the histogram's beat counters belong to no class. The 705 ps figures are the measured slacks less 35.7 ps. No layout was timed at that period, and the SDC's crossing bounds were left at 740 ps. The check that every class query matches at least one object was seen to fail on a copy of the script with one pattern misspelt, not on the script itself.

Open and not checked
--------------------

The timing models fail the read-back on 199 output port checks, which stay as a listed miss of ``make views-check`` (:doc:`../doc/integration`, section Reading the views back). ``make signoff`` does not run the read-back, and the sign-off does not read the views. The record and the release could not share one run. The layout was not changed by this run, so the figures of the sign-off are those of run 008 and were not moved by any closure work.
