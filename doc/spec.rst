Arnica-ASV specification
========================

Arnica-ASV is the adaptation supervisor of one 112G PAM4 receiver macro. It finds the equalizer setting of one lane that gives the lowest estimated symbol-error rate (SER). The PHY streams the lane's ADC samples into a ping-pong capture memory on the recovered clock. The block replays a stored capture at 8 samples per core cycle into ``REPLICAS`` identical replica equalizers, each of which runs one candidate setting and counts per-level error histograms. An SER estimator turns each replica's tail bins into a cost, and a search controller runs a one-axis step-halving coordinate search over the phase, the four FFE taps and the DFE tap. Every costed candidate is written to a trial log, and the winning setting leaves on a 64-bit valid/ready port to the DSP's coefficient shadow. Software controls the block over a 32-bit AHB-Lite slave. Ports, registers and word formats are given in :doc:`interface`.

The block is one flat level, ``asv_top``, in ASAP7. ``REPLICAS`` is 4.

Release 1.2 is the signed-off block at 1.35 GHz and its 1.5 GHz grade. Release 1.3 adds the phase wrap (section Phase wrap) to the 1.35 GHz block as a functional ECO, configuration ``asv_top_eco1``, and reads version 2 in ID where release 1.2 reads version 1. The 1.5 GHz grade keeps release 1.2's function.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - contents
   * - asv_cap_writer
     - cap_clk
     - input register, tag match, row counter, writes of one bank, arm and done handshake
   * - asv_replay_reader
     - core_clk
     - replay address, bank read enables, per-pair read registers, 8 to 1 selection, corner and broadcast registers
   * - asv_replica (one per replica)
     - core_clk
     - candidate register, asv_ffe, asv_dfe, asv_histogram, replica clock gate
   * - asv_ser
     - core_clk
     - one tail-weighting multiply-accumulate and occupancy test per replica, reading each replica's 32 counts one at a time
   * - asv_search
     - core_clk
     - axis sequencer, candidates, cost comparison, phase requests, settings port, timeouts
   * - asv_trial_log
     - core_clk
     - four single-port macros, record writer, read port for the AHB side
   * - asv_ahb_regs
     - hclk
     - AHB-Lite slave, configuration and status registers, start and trial-log handshakes
   * - wrappers
     - each
     - asv_sram_2clk_128x64, asv_sram_sp_256x64, asv_clock_gate, asv_sync, asv_reset_sync

Capture
-------

A capture bank is eight fakeregfile_128x64 macros and holds 8,192 samples. Row r of macro m holds samples 64r + 8m to 64r + 8m + 7, sample 64r + 8m + j on bits 8j + 7 to 8j, so one beat on cap_data is one row of all eight macros (cap_data bits 64m + 63 to 64m go to macro m). Banks A (0) and B (1) are used in turn.

The core arms the writer with a bank and a tag. The writer starts at the first cycle with cap_valid high and cap_phase equal to the tag, which becomes row 0, and writes one row in every following cycle. A cycle with cap_valid low, or with another tag, before row 127 is written restarts the capture, and the next matching beat becomes row 0 again. After row 127 the writer raises done with the bank and tag that it answers. A capture of 128 rows takes 146 ns.

Arm and done form a four-phase handshake that the core can cancel (see Crossings). A bank belongs to the writer from arm to done and to the reader from done until the core releases it, so a macro is never read and written on one row in the same cycle.

Replay and equalization
-----------------------

A pass replays one bank as 1,024 beats on consecutive core cycles. Beat t (0 to 1,023) holds samples 8t to 8t + 7 and comes from macro t mod 8, row t div 8. Every replica gets the same beats.

Samples x[n] are 8-bit two's complement. The FFE output of symbol n is

   y[n] = c0 x[n] + c1 x[n-1] + c2 x[n-2] + c3 x[n-3]

with x[n] = 0 for n < 0, because the held samples of the previous beat are zero on the first beat of every pass. Products are exact (14 bits) and y is exact in 16 bits.

The DFE is a one-tap loop on the decided level. Level v (0 to 3) stands for the symbol value d(v) = 2v - 3, that is -3, -1, +1, +3, and its ideal level is d(v) A, with A from LEVEL. The feedback of a previous decision v is

   F(v) = floor(h1 d(v) A / 32)

so h1 is a fraction of A with 5 fraction bits (h1 = 8 cancels a first postcursor of A/4 per unit of d). The equalized value is z[n] = y[n] - F(v[n-1]), and the decision is v[n] = 0 for z < -2A, 1 for -2A <= z < 0, 2 for 0 <= z < 2A and 3 for z >= 2A. On the first beat of every pass v[-1] is 1 (the -A level), so a candidate's counts never depend on what its replica ran before. F, z and the thresholds are exact in 18 bits for A up to 8,191.

The look-ahead form computes, for every symbol and each of the four possible previous decisions, the decision that would follow. The 8 maps of a beat are composed by a prefix network in earlier stages, and the loop stage is one 4 to 1 selection by the registered last decision of the previous beat.

The error of symbol n is e[n] = z[n] - d(v[n]) A, and its bin is b = floor(e / 2^B) + 4, limited to 0 to 7, with B from LEVEL. Bins 0 and 7 are the tails.

Histograms
----------

Each replica counts H[v][b], 4 levels by 8 bins, in 20-bit counters that saturate at 1,048,575. Up to 8 symbols a cycle update them. The first three symbols of a capture (n = 0, 1, 2) are not counted, so a pass counts 8,189 symbols. The counters clear at the first update of a trial, so a measure over N captures counts 8,189 N symbols; the 20-bit counters hold 128 captures.

Cost
----

The cost of a trial is

   cost = min(2^28 - 1, sum over v of (w[2v] H[v][0] + w[2v+1] H[v][7]))

with the 8-bit weights w[0] to w[7] from WEIGHT_LOW and WEIGHT_HIGH (reset 1). The six tails that face a threshold count lost margin, and the outward tails of levels 0 and 3 count overshoot from too much gain. A trial in which any level holds too few symbols, 256 T[v] < q N, takes the cost 2^28 - 1, where T[v] is the sum of the level's 8 bins, q is OCCUPANCY (reset 32, one eighth) and N the counted symbols. A gain error that empties a level would otherwise move symbols out of the tails and look like a good eye.

The trial record holds the setting, the cost and, for each level, min(65,535, H[v][0] + H[v][7]).

Search
------

A setting is the phase p (6 bits, unsigned) and the taps c0 to c3 and h1 (6 bits, signed). Each axis has a programmed minimum, maximum, start value and start step S = 2^s (s from the AXIS register, at most 5). Unless the phase axis wraps (section Phase wrap), candidates are computed in 7 bits before the bounds check, so c + S never wraps into range, and a candidate outside the axis bounds is skipped (not costed and not logged). A skipped candidate takes no phase request, capture or replica, and it cannot win: a step compares the centre only with the candidates that were costed.

An axis step follows the parallel hierarchical one-dimensional search ("pesquisa paralela hierárquica a uma dimensão") of the Portuguese text on motion-estimation search algorithms, chapter "Algoritmos para estimação de movimento", section 3.3.1, on one axis at a time with the estimated SER as the cost: it compares the centre c with c - S and c + S, moves to the strictly cheapest, keeps the centre on a tie, takes c - S when c - S and c + S tie below the centre, and halves S. The axis ends after the step with S = 1.

A search runs in this order:

1. The phase axis, with the start taps. Each phase candidate is a capture of its own: the search sends a phase request, arms the free bank with that tag once the request is taken, and costs the capture in one pass on replica 0. The first capture is the start phase, which gives the centre cost. Within a step the capture of c + S is taken into the free bank while c - S replays.
2. The tap capture. If a bank still holds the winning phase's capture from this search, it is kept; a capture left by an earlier search or measure never counts. Otherwise it is taken again (phase request, arm, capture).
3. A centre pass replays the current setting alone on the tap capture, also when the capture was kept, and its cost replaces the stored centre cost. A stored cost from an older capture is never compared with costs from the tap capture.
4. Tap sweeps over c0, c1, c2, c3 and h1 in that order, each axis from its current value with its programmed start step. Every pass replays the tap capture. The sweep repeats while any axis moved in it, up to SWEEP times.
5. The setting word with the winning setting. The search is done when it has been taken.

A pass costs up to ``REPLICAS`` candidates at once, in replica order: c - S and c + S, and, with 4 or more replicas and S of 2 or more, also c - S/2 and c + S/2. Only tap passes speculate: a phase pass, like the centre pass, costs one candidate on replica 0. The candidates of one pass are distinct settings and none is the centre, so no pass costs a setting twice. When the centre holds, the next step's candidates are already costed and its pass is skipped. The decisions are exactly those of the plain search; the replica count changes only the number of passes. Replicas without a candidate are clock-gated. A step whose candidates c - S and c + S are both out of bounds takes no pass, even where c - S/2 or c + S/2 would be in bounds, and S halves. A speculative candidate that is needed again after the centre has moved is costed and logged again. Records are written in replica order after each pass.

A measure costs the start setting (the start values of all axes) over SWEEP's measure count plus one fresh captures at the start phase, accumulating one histogram on replica 0, and writes one record. It sends one phase request first and no setting word.

The search controller waits for three things: a capture's done, the settings port's ready, and the writer's return to idle before each arm (see Crossings). A wait runs out when it has lasted 16 core cycles for each unit of TIMEOUT. The settings wait starts at the request for a word, the wait for the writer's return one cycle after the phase request is taken (for a measure's later captures, as the pass before them starts), and the wait for done at the arm. The settings wait ends when the DSP takes the word, so it includes the time that an older word, left on the port by an ended search, still waits. A capture wait that runs out, for done or for the writer's return to idle, ends the search with RESULT 2, and a settings wait with RESULT 3.

A stop (ABORT, hresetn, a capture reset, or a wait that runs out) ends a search or measure in the core cycle after the core sees it. It puts no word on the port after that cycle, but a word that is already valid, even the setting word, stays until the DSP takes it. It cancels an arm in progress. A pass in progress runs to its end without writing its remaining records, and STATUS.CORE_IDLE rises only after it, at most 1,085 core cycles and 2 hclk cycles after the search or measure has ended. When stops coincide, RESULT takes the first of 5 (capture reset), 4 (abort), 2 and 3. A search or measure that a stop ends with RESULT 2 to 5 leaves the centre of the axis in progress and its cost in the result registers. Until a pass has costed the start setting, that cost reads 2^28 - 1, and while the centre pass on the tap capture runs, the cost from the phase axis stands.

Phase wrap
----------

In release 1.3, AXIS 0's WRAP bit makes the phase axis circular, since the 64 codes of a phase interpolator commonly span one unit interval and code 63 lies next to code 0. With WRAP set, the phase candidates c - S and c + S are taken modulo 64 and are never out of bounds. The phase axis's min and max are not used, and START and MEASURE do not check them or the phase start, so min above max is accepted. The tap axes keep their bounds and checks.

At S = 32 with WRAP set, c - S and c + S are the same code. Only c - S is costed, with one phase request, one capture and one record, and the step compares the centre with that candidate alone. Every other rule of the phase axis stands. A tie below the centre between c - S and c + S takes c - S, also where c - S is the higher code (centre 63 at S = 16 takes 47 over 15), and the centre holds on a tie. The axis ends after the step with S = 1, a phase pass costs one candidate on replica 0, and the winning phase's capture is kept for the tap axes if a bank holds it. Trial records, the result registers and the setting word carry the phase as the code 0 to 63. A measure works as before, and its start check follows WRAP as START's does.

WRAP is a configuration bit. It is written only while STATUS.BUSY is 0 and crosses into the core with the rest of the held configuration at START or MEASURE. With WRAP clear the block behaves exactly as release 1.2, apart from ID.

Pipeline and fill
-----------------

A pass issues 1,024 read addresses on consecutive core cycles. From a replay address to the last histogram update that it causes takes at most 14 cycles. The stages use 13, so a pass is complete 1,037 cycles after its first address. A measure starts each later pass 1,043 cycles after the one before, or later if its capture is not yet complete. BUSY falls at most 49 core cycles and 3 hclk cycles after a measure's last histogram update, and at most 5 core cycles and 3 hclk cycles after a search's setting word is taken.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - 0
     - replay address register drives raddr and ren of the addressed macro
   * - 1
     - macro read (218 ps clock to output in its view)
   * - 2
     - per-pair read register, bank selection
   * - 3
     - 8 to 1 selection across pairs into the corner register
   * - 4
     - broadcast register, one per half of the replica leg
   * - 5
     - replica input register, with the previous beat's last 3 samples
   * - 6, 7
     - FFE products, then FFE sums
   * - 8, 9, 10
     - candidate slicers, prefix composition, decision loop
   * - 11, 12, 13
     - error and bin, per-bin counts, histogram update

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - source
   * - core_clk
     - 740.7 ps (1.35 GHz)
     - 22 / 8 ps
     - chip clock network
   * - cap_clk
     - 1,142.8 ps (875 MHz)
     - 35 / 8 ps
     - recovered lane clock, asynchronous
   * - hclk
     - 2,500 ps (400 MHz)
     - 75 / 8 ps
     - fabric clock, asynchronous

In mode ``shift`` the same three clocks run at 5,000 ps, scan_en and scan_mode are held at 1, and the chains are stitched within each clock domain, so no lock-up latch is needed. Mode ``func`` holds both at 0.

Every flip-flop resets synchronously or not at all, because ASAP7's scan flip-flops have no asynchronous reset. core_rst_n and cap_rst_n pass through a two-flop synchronizer on both edges, so a whole domain enters and leaves reset on one edge and no stray macro write can occur. hresetn is released in step with hclk, as AMBA requires, but may assert at any time. The AHB slave's reset is hresetn OR its two-flop synchronized copy (both active low), so that the whole hclk domain enters reset on one edge while the release stays immediate and the first transfer after it is taken. The capture reset is synchronized into the core and hclk domains, the core reset into hclk and hresetn into the core. The capture domain learns of the other resets only through the arm level. What each reset does alone is given in :doc:`interface`.

Crossings
---------

Every crossing uses two-flop synchronizers behind ``asv_sync``. Data that crosses is held stable from before its qualifying level changes until the other side has answered.

- Arm and done (core and capture). The core raises arm with a bank and tag that it holds. The writer answers by raising done with the bank and tag, and the core drops arm, after which the writer drops done. The writer also returns its synchronized arm level. The core cancels by dropping arm. After every fall of arm, whether done answered it or the core cancelled it, and after a core reset, the core arms again only after seeing both that level and done low, and after at least 16 core cycles with arm low, so a short low on arm can never be missed by a writer that has seen the earlier arm. If the writer does not return to idle within TIMEOUT, the search ends with RESULT 2. A reset on either side ends the exchange with an abort that STATUS shows.
- Start (hclk to core). A START or MEASURE write sets BUSY and raises the request, with the command and configuration held. The core copies them, keeps the copy only if the request is still high after the copy, and raises its run level. The hclk side drops the request on seeing run. The core drops run when the search has ended and the request is low, and the hclk side then clears BUSY and takes RESULT and the result registers. The core writes them before run falls and holds them until the next start, through a core reset too. Its result code is 0 while a run goes on, so a run that a core reset ended still reads 0 after run has fallen, and the hclk side then sets RESULT 6 and takes nothing, whichever of run and the core reset it sees first. A run that ends before its first pass holds pass and fill figures of 0, and PASS_CYCLES then keeps the last pass.
- Abort. CTRL.ABORT raises an abort level that the core samples through a synchronizer. The core sees hresetn through a synchronizer too and treats it as an abort that leaves no result.
- Trial-log reads. The hclk side raises a request with a held slot and word and inserts wait states. The core reads the record when the log's writer leaves the macro free, holds the word and raises an acknowledge. The hclk side takes the word, ends the transfer and drops the request, and the core then drops the acknowledge. While the core is in reset, such reads end with ERROR.
- Status. The core's reset, idle state and the capture reset are synchronized into hclk as levels. The capture reset is synchronized into the core.

Each crossing is bounded in the constraints by set_max_delay -ignore_clock_latency with set_false_path -hold, never by clock groups.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - clocks
   * - capture banks A and B
     - fakeregfile_128x64
     - 16
     - wclk = cap_clk, rclk = core_clk
   * - trial log
     - fakeram_256x64
     - 4
     - clk = core_clk

The capture macros' write mask is tied to all ones inside the wrapper. The trial log stores slot s (0 to 511) in row s mod 256 of macros 2 (s div 256) and 2 (s div 256) + 1, the low 64 bits in the first. The shipped simulation models of both macros have wrong ports or OR their writes, so the project has its own (sim/). Figures that rest on the macros' abstract views are estimates.

Floorplan and clock trees
-------------------------

The floorplan, power grid and bump model are in :doc:`floorplan`, and the clock trees with their skew schedule in :doc:`clocking`.
