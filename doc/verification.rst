Verification
============

The block is verified against a reference model written from the specification (:doc:`spec`) and the interface (:doc:`interface`). The model, in ``model/``, computes every trial record, settings word and result of a search or measure bit for bit. ``model/make_cases.py`` runs it on a set of cases and writes the expected results to ``tests/cases``. The self-checking testbench ``tb/asv_tb.sv`` acts as the PHY, the DSP and the AHB-Lite master of ``asv_top``, and compares what it sees at the ports with those files. Both draw the captured samples from one procedural generator, so no sample data is stored.

Reference model
---------------

``model/asv_model.py`` follows the specification's equations for the FFE, the one-tap DFE with its first-beat rule, the error bins, the 20-bit saturating histograms, the cost with its weights and occupancy test, and the 128-bit trial record. The search runs the phase axis one capture per candidate, keeps or takes again the tap capture, runs the centre pass and repeats the tap sweeps while an axis moves, up to SWEEP times. With four or more replicas a pass also costs c - S/2 and c + S/2, and a held centre then skips the next pass. The model runs every case at 2, 3, 4 and 5 replicas and stops with an error unless the decisions, the settings words and the result are the same for all four.

Where the specification leaves a choice, the model takes the following reading. The RTL agrees with each of them in the runs below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - question
     - reading in the model
   * - a tap step whose c - S and c + S are out of bounds while c - S/2 or c + S/2 is in bounds
     - the step takes no pass, and the next step costs its own candidates with its own speculation
   * - the centre pass when the winning phase's capture is still held
     - the centre pass runs and is logged in either case
   * - a speculative candidate that the next step needs after the centre has moved
     - it is costed again in the next pass and logged again
   * - the result registers after a capture timeout, abort or capture reset
     - the centre of the axis in progress and its cost (the testbench accepts the centre before or after the pass that was running)
   * - the result registers of a search or measure stopped before a pass has costed its start setting
     - the start setting with the cost 2^28 - 1, which the RTL sets at the start
   * - the replica of each candidate of a tap pass
     - c - S, c + S, c - S/2 and c + S/2 in replicas 0 to 3, also when some of them are out of bounds and their replicas idle; this decides only which records count as equal pairs
   * - the last word of a search that ends with RESULT 2
     - no setting word is sent

Each case file names, in its comment lines, the wrong designs that the case catches. The model reruns the case with a replica state left from an earlier candidate instead of the first-beat rule, and with each alternative reading above, and counts the records that change. The gain cases also name the tap that the search would choose without the occupancy test and the outward tail weights.

Sample generator
----------------

The generator is ``model/asv_phy.py`` and, bit for bit the same, ``tb/asv_phy_pkg.sv``. A capture is fixed by a seed s (one per case), the phase p and the capture index k, which counts the phase requests since the START or MEASURE write.

Symbols come from PRBS31 (x^31 + x^28 + 1). The state is 31 bits and a step is

   b = bit 30 XOR bit 27, state = (state << 1 | b) mod 2^31

with b as the output bit. The state starts at (s mod 2^11) << 20 | (k mod 2^12) << 8 | 0x5B and is stepped 64 times before use. Symbol a[n] for n = -2 to 8,192 takes two output bits, high first, as the level u = 2 high + low, and a[n] = 2u - 3.

Noise comes from xorshift32. A step is r ^= r << 13, r ^= r >> 17, r ^= r << 5 on 32 bits. The state starts at 0x9E3779B9 XOR (s mod 2^12) << 20 XOR p << 14 XOR (k mod 2^10) << 4 and is stepped 16 times. For each sample r is stepped once and the noise is the sum of its nibbles 0, 1 and 2 less the sum of nibbles 3, 4 and 5, from -45 to +45.

The channel's cursors are in eighths of an LSB. With d = p - 40,

   main = max(16, 208 - floor(d^2 / 8)), pre = 16 + 4 max(d, 0), post1 = 48 + 4 max(-d, 0), post2 = 16

   x[n] = clip(floor((pre a[n+1] + main a[n] + post1 a[n-1] + post2 a[n-2] + noise[n]) / 8))

where clip limits to -128 to 127. Sampling late grows the precursor, which no FFE tap can cancel, and sampling early grows the first postcursor, so the best phase is 40. Sample x[n] goes on bits 8j + 7 to 8j of beat n div 64 with j = n mod 64.

The testbench's PHY sends frames of the 128 beats of the current capture followed by one cycle with cap_valid low. Every frame after a phase request holds the same capture, and a new request changes the frame's contents and tag without moving the frame boundary. The writer starts at the first matching beat and restarts at the gap, so whichever frame an arm meets, the bank holds exactly one whole frame.

Case files
----------

``python3 model/make_cases.py`` rebuilds ``tests/cases``, and ``--check`` compares the files with a fresh run and fails on any difference. Each case has one file per replica count, ``NAME_rR.hex``, which the testbench picks from ID.REPLICAS. A file holds 32-bit words, one per line, after its comment lines.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - words
     - contents
   * - 0 to 9
     - 0x41535643, kind (0 START, 1 MEASURE), seed, replicas, RESULT, setting bits 31:0, setting bits 35:32, cost, records, passes
   * - 10 to 18
     - numbers of register writes, settings words, records, trace entries and equal pairs, expected PASS_CYCLES (15:0) and fill (23:16), tap passes, phase passes, and the rotation of the bench's PHY (0 in every case of release 1.2)
   * - from 32
     - register writes (address, data), settings words (low, high), records (four words, bits 31:0 first), trace entries (records written, setting low, setting high, cost), equal pairs (two record indices)

A trace entry is the search's centre and cost after a decision, which a search cut short must report. The first entry, after 0 records, is the start setting with the cost 2^28 - 1. An equal pair is one setting costed twice on one capture in two replicas, each after a different earlier candidate.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - purpose
   * - workload
     - full search from phase 32 that ends on phase 40, with the tap capture taken again and a centre cost that differs from the stored one
   * - noisy
     - full search run with a disturbed PHY and DSP stalls
   * - short_a, short_b, short_c, tiny, tiny_b
     - short searches used around resets and timeouts
   * - retake
     - tap capture taken again, centre pass cost 4,351 against the stored 4,377
   * - bounds
     - 7-bit candidates (phase 48 + 32, c0 24 + 16) that are skipped, and a tap step whose c - S and c + S are out of bounds
   * - gain_x3, gain_x3_weights, gain_x3_occupancy, gain_third
     - c0 range that contains a gain of three or of one third, with both safeguards, with the weights alone and with the occupancy test alone
   * - stale, measure_stale
     - candidates (h1 = -32 and c0 = 1) whose counts depend entirely on the decision held before the first beat
   * - measure_128, measure_full
     - measure over 128 captures with every tail sum saturated, and a measure that takes the largest cost
   * - timeout
     - second capture never arrives
   * - start21
     - configuration that differs from reset in every field, for resets during the start handshake, and the second search of the result crossing, whose setting and cost differ from tiny's
   * - tie
     - c0 = -8 and c0 = +8 both cost 0 (bins too wide for any tail) below the starved centre c0 = 0, so the step must take c - S; a phase axis from its minimum, where only c + S is in bounds; c1 and h1 with step exponents 6 and 7, which count as 5
   * - occupancy_l0, occupancy_l1, occupancy_l2, occupancy_l3
     - the capture holds fewer symbols of level 0, 1, 2 or 3 than of the others (1,959, 1,970, 1,852 and 1,949), and OCCUPANCY puts the limit a few symbols above that count (62, 62, 58 and 61): every setting that decides well starves that level alone, in every replica. l0 and l3 hold their start with the largest cost, l1 and l2 end on c1 = -2 instead of the setting with the fewest tail symbols. A replica that miscounts a level by a few symbols changes records.
   * - log_wrap
     - tap sweeps from the corners of the range over a rugged, unevenly weighted cost with the occupancy test off, 527 records at 4 replicas, so the log wraps and LOG_COUNT passes 512

Testbench
---------

The testbench drives core_clk at the period given by ``+period_ns``, which it needs, cap_clk at 1,142.8 ps and hclk at 2,500 ps. It measures each period from the clock's first edges, and every delay, hang guard and reset sweep is counted in the periods in force, so the same bench serves the block at 740.7 ps and the 1.5 GHz grade at 666.6 ps. A sweep that aims at an event is placed from what the bench observes: the START transfer's wait state, the address phase of a trial-log read, and for the arm and done exchange the last beat of the captured frame, after which done is seen in the core two cap_clk edges and two core_clk edges later. During the sweeps and the abort run the bench's DSP takes a phase request only well inside a frame, so the capture takes the next frame. Its inputs change 0.1 ns after a clock edge and its outputs are sampled at the edge. It starts with all three resets low for 40 ns from the simulator's initial state. A run is chosen by ``+test=NAME``, has a watchdog of 3 ms of simulated time, and ends with BENCH PASS only when no check failed. Every trial record read over AHB and every settings word taken is compared with the case file.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - checks
   * - workload
     - sustained full search with coef_ready always high. Prints FIGURE pass_cycles and FIGURE fill_cycles from PASS_CYCLES, checks that the pass is 1,024 cycles plus fill, at most 1,038 and 14, and that the tap passes observed at the ports take at least PASS_CYCLES each and at most 64 cycles more. The search must end on phase 40. This run gives the activity for power.
   * - measure
     - measure_stale right after reset and again after other searches, the stale search, the 128-capture measure with saturated tail sums, and the largest cost
   * - gain
     - the four gain cases, the four occupancy cases, tiny, tie, retake and bounds; the chosen c0 must be neither the gain of three nor of one third, occupancy_l1 and occupancy_l2 must end on c1 = -2, occupancy_l0 and occupancy_l3 on the largest cost, and tie on c0 = -8 (c - S). Nine searches in a row take one capture each at phase 40, the last five from other data each, so a bank filled by an earlier search that still counted as holding the winning phase would be replayed.
   * - ahb
     - reset values of every register, byte and halfword writes by lane, reads of every size, every ERROR case of the interface with its two-cycle response, an ERROR followed at once by a transfer, IDLE and BUSY transfers, another slave's wait states on hready, CTRL writes without byte lane 0, START with ABORT when idle and when busy, a step exponent read back as written, START followed back to back by a configuration write, a second START and a MEASURE (all refused), trial-log reads that race the search's writes, four trial-log reads back to back (each taken while the core still acknowledges the one before), and log_wrap, whose 527 records wrap the log (LOG_COUNT 527, the latest 512 records read back). In every run a CTRL write must take exactly one wait state and every other register access none.
   * - phy
     - full search with gaps and foreign tags inside frames and 40% DSP stalls, a capture that never arrives (RESULT 2), a settings word and a phase request left untaken past TIMEOUT (RESULT 3, the word stays valid), a new search whose TIMEOUT runs out while the old word still waits (RESULT 3, no word of its own, start setting and cost 2^28 - 1), a new search started while the old word waits, and a search whose wait before its arm runs out because cap_clk stands while the writer still holds a cancelled arm (RESULT 2 after its phase request, start setting and cost 2^28 - 1)
   * - abort
     - ABORT in the phase axis, in the tap sweeps and as the search ends; BUSY falls within 64 core cycles and the synchronizers' 8 core and 10 hclk cycles (78.3 ns at 740.7 ps), and the result and the log so far match the model. ABORT halfway through the start phase's pass must leave LOG_COUNT 0, the start setting and the cost 2^28 - 1, and halfway through the centre pass on a tap capture taken again, the phase axis's records, its winner and its cost from the older capture.
   * - core_reset
     - core reset in mid-capture with a START in the first hclk cycle after it and a new search behind it, START and a trial-log read during the reset (ERROR, the read after one wait state), coef_valid low, CORE_RESET falling within 8 hclk cycles, result registers and log kept; the reset swept one core cycle at a time over the start handshake, over a trial-log read and over the arm and done exchange. Each sweep prints its positions beside the event it straddles, and the arm and done sweep fails unless its resets land on every cycle from done minus 6 to done plus 13, where done is the cycle at which the core sees it. Abort points after a capture count from that cycle too. The result crossing follows. A search whose DSP holds the setting word ends in one of four ways, the word taken (RESULT 1), ABORT (4), a capture reset (5) or a settings timeout with TIMEOUT 40 (3). Each ending runs first without a core reset on tiny and on start21, whose results must match the model. Then core_rst_n falls at each core cycle of the 12 ns after the take, the ABORT write's OKAY, the fall of cap_rst_n or the timeout's nominal edge, 16 TIMEOUT core cycles after the word appears (from two cycles before that edge). Each such search is the one of the two cases whose results the registers do not hold already. Once CORE_IDLE is 1 and CORE_RESET is 0, RESULT and the five result registers must read as the search without a reset or as RESULT 6 with every register as before the START, and each ending must read as the search without a reset at one position at least. A line per position gives its cycle and its reading. Last, PASS_CYCLES must keep 0x000D040D through a core reset while idle and through a search aborted while its first phase request waits, which must leave RESULT 4, LOG_COUNT 0, the start setting and the cost 2^28 - 1
   * - cap_reset
     - capture reset swept over the arm and done exchange, cycle by cycle around the arm and around done (RESULT 5), STATUS.CAP_RESET, START taken during the reset (RESULT 5), a reset while the search only replays, START swept over the release, and a cancelled capture armed again with the same tag while cap_clk stands
   * - hclk_reset
     - hresetn in mid-search followed by a new START that must give the new search's result, hreadyout high and hresp low during hresetn, a write and a read in the first cycle after it, hresetn swept over START's transfer and request near each hclk edge (only a phase request for the programmed start phase may follow), and hresetn during a trial-log read
   * - resets
     - random traffic with random stalls and PHY disturbances, cut by each reset alone or several together at 40 ns, each followed by a full search that must match the model

``+test=xcheck`` is the four-state run behind ``scripts/x_check.py``, which fails if hreadyout, hresp, coef_valid, coef_data while valid or hrdata on a read is unknown once reset has acted. It is not one of the sign-off runs because a two-state simulator cannot fail it. The simulator command is in ``tools/``.

The ten runs together simulate 1,073.9 us at 740.7 ps and 1,023.5 us at 666.6 ps, of which the core_reset run takes 298.3 us at 740.7 ps, and their wall times in Verilator add up to 9 to 13 s over the four configurations on a shared machine (run 027). They took about 7 s in the four-state simulator before the result crossing's sweeps were added (run 011). The four-state run is given the core period as well, the block's by ``make x-check`` and the 1.5 GHz grade's by ``make x-check-1500``.

Limits
------

Every capture that follows one phase request is the same frame, so the captures of a measure are identical and a design that replayed one capture for all of them would pass. A search cut by hresetn shows nothing of its configuration but its first phase request. The testbench cannot see which replica costs a candidate, so equal pairs rest on the model's replica order. The X check uses the simulator's initial X state and does not try other start values. The latency of done into the core that the sweeps aim at is the specification's, and the bench checks its prediction against its own model of the frame, so a design whose latency differed by a cycle would show only in the printed positions. The sweeps take phase requests inside a frame, while the other runs take them wherever they fall. The bench sees the setting word but not its request, so the settings timeout that the result crossing aims at is placed from the cycle in which the word appears. A two-state simulation cannot show a register that takes a mix of old and new bits on the edge at which the value changes, so the crossing sweeps show only which of the two readings each position gives.

Surviving mutants
-----------------

The function run of 24 December 2026 (``signoff run signoff/asv_top.toml --only lock,design,bench,mutants``) passes both bars with 27 of 30 mutants caught in the general draw (26 needed) and 19 of 20 in the control draw (14 needed), where one more was proved equivalent by the tool. Of the six survivors of the run before it, two are now caught: the pair count of replica 1's histogram (mutant 3, a middle bin of level 1) by test=gain's four occupancy cases (copies of the RTL with that fault on each middle bin of each level in each replica, 96 in all, all fail test=gain), and the centre-cost case select (mutant 96) by test=abort's stops halfway through a pass. The four that remain change no output, for the reasons below. Run 011 drew the same mutants with the bench that follows the clock periods, at 740.7 and 666.6 ps, and the same four survived at both. The tool's proof on the whole design did not decide them within its minute. ``tb/formal/prove_survivors.py`` proves two of them with ABC's pdr on the units around them, from a start of zeros as the tool does, after checking each harness on a mutant that does change an output.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - place
     - change
     - why no output can differ
   * - asv_replay_reader.sv, line 46 (mutant 8)
     - the condition pass_start of ``pass_start ? pass_bank : bank`` inverted
     - asv_search_pass writes pass_bank only in the cycle in which it leaves IDLE, and pass_start is high two cycles later, so in the mutant bank already holds the new pass_bank when the pass starts, and during a pass both designs read pass_bank. They differ only in the bank register between passes, which selects the data of beats that are not valid, and a replica zeroes its held samples and its decision on the first beat and counts only valid beats. The script proves that, with asv_search_pass driving both readers and update_last made as the replicas make it, the read enables, rows, beat flags and the data of every valid beat are equal. A pass started back to back with a bank change, as every phase step does, does not show it.
   * - asv_clock_gate.sv, line 8 (mutant 15)
     - replica 0's clock enable stuck at 1
     - An always-open gate only clocks replica 0 also between its passes. Its candidate register still loads only on load, the FFE's held samples and the DFE's decision are reset on the first beat of every pass, and its histogram restarts at the first update of every trial. The counts that it gathers in a pass that does not use it are not read: the SER keeps a cost and tail sums only for the replicas of the pass's mask, and a record is written only for them. A measure's later captures do not restart the histogram, but replica 0 is active in every pass of a measure and no beat flows between them, so its per-bin counts add zero there. Only power differs. The tool's proof, which counts a clock gate's extra loads that nothing uses as equivalent, did not finish on the whole design.
   * - asv_search.sv, line 421 (mutant 17)
     - log_restart in every CHECK cycle with the request seen, not only after the fourth
     - The restart then comes up to three cycles early, when no record can be written, and also in a copy that is abandoned because the request fell within CHECK, which only hresetn causes. The core's record count then differs, but hresetn also clears LOG_COUNT on the hclk side, the count reaches the hclk side only when a run ends, and every run restarts the count in its own CHECK before its first record. Slots are the count after that restart, so no record moves either.
   * - asv_search_capture.sv, line 105 (mutant 103)
     - arm_tag taken on every capture request, not only in IDLE
     - The search raises a capture request only in PHASE_CAPTURE, MEASURE_CAPTURE and SETTING, which follow a wait for the capture unit to be idle or a cancel, and in PHASE_PASS and MEASURE_PASS right after such a wait, so a request never meets a busy capture unit and arm_tag holds while armed in both designs. The script proves that a mutant capture unit fed from the same signals inside asv_search gives the same outputs as the original in every cycle.

Coverage
--------

All runs together reach 100% of the RTL's 805 lines and 339 of its 340 branches in the sign-off's coverage check (run 027). The branch left is RESULT 6 for a run whose end the hclk side sees before the core reset, the arm of ``run_kept`` in ``asv_ahb_regs``. The core's reset level rises one core edge before run falls, and both pass the same synchronizer, so without metastability or unequal wire delays the hclk side always sees the reset first and ends the run through its core-lost branch instead. The arm stays for the block as built and is not excluded. One exclusion stands in the sign-off configuration: the SER cost's saturation, which no legal input reaches because the weighted tail sum is at most 255 x 128 x 8,189 = 267,288,960, below 2^28.

Phase-wrap ECO (release 1.3)
----------------------------

Release 1.3 (configuration ``asv_top_eco1``) is checked by release 1.2's testbench with ``eco/tb.patch`` applied, on release 1.2's RTL with ``eco/rtl.patch`` applied. ``make wrap-source`` builds both copies in the ECO's build folder, and ``make wrap-function`` runs the ECO's function checks on them. The patched testbench expects version 2 in ID and runs every case of release 1.2 with WRAP clear, so release 1.2's ten runs pass unchanged on the patched RTL. It adds two runs, ``wrap`` and ``wrap_resets``, which bring the count to twelve, the sign-off's limit. The testbench patch was written from the specification's section Phase wrap and the interface, not from the RTL patch.

The model gains WRAP as ``Config.wrap`` (AXIS 0 bit 31). With it set, the phase candidates are taken modulo 64, the phase bounds are not used, and at S = 32 one candidate is costed. ``Config.start_accepted`` gives the start check of START and MEASURE, and the generator stops on a case that it would refuse. ``python3 model/make_cases.py`` writes release 1.2's cases to ``tests/cases``, byte for byte as before, and the release 1.3 cases to ``tests/cases_eco1``. ``--check`` covers both folders. It failed as it must on a copy of the folders with one file's words edited and another file removed (both named as out of date).

To put the channel's best code next to the wrap, the bench's PHY samples code p at the channel's phase (p + rotation) mod 64, with the rotation from word 18 of the case file. Every release 1.2 case has 0 there. The channel itself stays as above and is not circular. Its step from phase 63 to phase 0 falls at code 64 - rotation, away from the cases' optima.

Every case of ``tests/cases_eco1`` has WRAP set and phase bounds that would stop or refuse the search if they were used. Each file's comment lines give the records that change without WRAP, or that START would refuse it, and the outcome under a tie taken by the lower code and under c + S costed as well at S = 32, where they differ.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - case
     - rotation
     - purpose
   * - wrap_up
     - 40
     - start 50 at S = 16 with bounds 50 to 50, where c + S wraps to 2 and wins, and the search ends on the best code 0 after crossing the wrap twice more
   * - wrap_down
     - 40
     - start 14 at S = 16 with min 20 above max 10 and tap sweeps, where c - S wraps to 62 and wins, and the search ends on code 0
   * - wrap_start0, wrap_start63
     - 56, 25
     - starts 0 (bounds 1 to 63) and 63 (bounds 0 to 62) at S = 16, where c - S = 48 and c + S = 15 win across the wrap
   * - wrap_half
     - 56
     - start 16 at S = 32 with bounds 0 to 20, which takes one phase request, capture and record for 48, then the step at S = 16 from 48
   * - wrap_tie
     - 19
     - centre 63 at S = 16 starves levels 0 and 3 while 47 and 15 both cost 0 (bins too wide for a tail), so c - S = 47 must win where a comparator by value takes 15
   * - wrap_tiny
     - 39
     - start 63 at S = 2, min 40 above max 30, for the start handshake's reset sweep
   * - wrap_timeout
     - 40
     - wrap_up's search, whose third capture, the wrapped c + S = 2, never arrives (RESULT 2)
   * - wrap_measure
     - 40
     - measure over two captures at phase 63 with min 50 above max 5

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - checks
   * - wrap
     - AXIS 0 reads WRAP back after a write of all ones (0x873F3F3F), and AXIS 1 to 5 read 0x073F3F3F. Byte lane 3 alone sets and clears WRAP, byte lane 2 with bit 31 low leaves it set, and AXIS 1's lane 3 leaves bit 31 at 0. With WRAP clear, START and MEASURE are refused on phase min above max and START on a phase start above max. With WRAP set, START is still refused on c0 min above max. The cases wrap_up, tiny (WRAP clear behind WRAP set), wrap_down, wrap_start0, wrap_start63, wrap_half, wrap_tie and wrap_measure (after MEASURE refused with WRAP cleared) match the model, and each wrapped winning request and final phase is also checked by itself. wrap_half must send 16, 48, 32 and 0 and log 48 then 32, and wrap_tie must send 47, 15 and then 39. AXIS 0 writes while BUSY, by word and by lane 3, are refused and leave WRAP set under wrap_up and clear under tiny, whose results match. ABORT in the capture and halfway through the pass of wrap_up's wrapped c + S = 2 give RESULT 4 and a result and log of the search so far, and wrap_timeout gives RESULT 2 after three requests.
   * - wrap_resets
     - hresetn alone returns AXIS 0 to 0x04203F00 from wrap_up's configuration. core_rst_n alone in mid-search of wrap_down gives RESULT 6, keeps AXIS 0 with WRAP, and a START then taken once CORE_RESET has fallen runs wrap_down to its end. The start handshake's core reset sweep of test=core_reset runs once on wrap_tiny configured a single time (30 positions at 740.7 ps), each reset giving RESULT 6 with AXIS 0 kept, and a last START without a new configuration must still wrap.

Two findings of the review of the ECO's plan (:doc:`design_review`) are answered here. The tie of c - S = 47 and c + S = 15 below the centre 63 (finding 3), which a comparator by value passes in every case of release 1.2, is wrap_tie. The resets with WRAP set (finding 5) are the three of ``wrap_resets``, since no case of release 1.2 holds a reset with WRAP set. The other cases are the plan's list of tests, and cover S = 32, min above max, WRAP written while busy, ABORT and a capture timeout, for which the review found no failing case.

Results
~~~~~~~

The testbench patch was run in the simulator (the command form of ``tools/xcheck.sh``, with each run's ``+test=NAME`` and ``+period_ns=0.7407``) on release 1.2's RTL and on the patched RTL. On release 1.2's RTL all twelve runs fail: each on ID (0x41535614 where version 2 is expected), ``wrap`` also on AXIS 0's read-back, on wrap_up's words, records and result, and at last on wrap_up's missing third request, and ``wrap_resets`` on AXIS 0's WRAP and on the refused START of wrap_down. On the patched RTL all twelve pass, at 740.7 ps and also at 666.6 ps, although the ECO changes the 1.35 GHz block alone and its configuration runs the bench at 740.7 ps only.

Each new check was seen to fail on a copy of the patched RTL with one fault, while release 1.2's ten runs passed on every copy:

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - fault
     - run that fails
     - first failure
   * - WRAP cleared by the core reset instead of hresetn
     - wrap_resets
     - AXIS 0 after hresetn alone reads 0x84203F00
   * - WRAP cleared by the core reset as well
     - wrap_resets
     - AXIS 0 after core_rst_n alone reads 0x040E0A14
   * - a tie below the centre taken by the lower code
     - wrap
     - wrap_tie's fourth word asks for 7, not 39
   * - c + S costed as well at S = 32
     - wrap
     - wrap_half's third word asks for 48 again, not 32
   * - WRAP written by a refused write while BUSY
     - wrap
     - AXIS 0 reads 0x04323232 after the refused writes
   * - WRAP taken from bit 31 of any byte lane
     - wrap
     - a write of lane 2 alone clears WRAP
   * - the phase bounds checked with WRAP set
     - wrap, wrap_resets
     - START refused
   * - the core's copy of WRAP held at 0
     - wrap, wrap_resets
     - wrap_up's second word is a setting word

``signoff run signoff/asv_top_eco1.toml --only lock,design,bench,coverage,mutants`` (run 019) passes the bench with twelve runs, in 11.7 s of simulation together. Coverage reaches 100% of the patched RTL's 804 lines and 336 branches, with the exclusion of the SER cost's saturation as in release 1.2. The mutants pass both bars with 27 of 30 caught in the general draw (26 needed) and 19 of 20 in the control draw (14 needed), one more proved equivalent. The draws are release 1.2's, plus mutant 110, the reset value of the AHB side's WRAP, which ``wrap_resets`` catches. The four survivors are release 1.2's 8, 15, 17 (now line 437 of ``asv_search.sv``) and 103, whose arguments in section Surviving mutants hold for the patched RTL, because the patch does not touch the logic of any of them. ``tb/formal/prove_survivors.py`` run on the patched RTL proves 8 and 103 again.

The fault copies stand in for mutants of the patch's own logic, since one mutant of the draw falls there. A second draw (``--seed 2``, mutants alone) also passes both bars, with 26 of 30 and 16 of 20 caught. One of its mutants lies in the patch, the kept borrow of a wrapped c - S, and is caught. Its eight survivors lie in release 1.2's logic and were not analysed further. Not covered by the new runs: a capture reset, hresetn in mid-search and the random reset run with WRAP set. The sign-off's gatesim check runs all twelve runs, ``wrap`` and ``wrap_resets`` among them, on the patched RTL's synthesized netlist and on the ECO's routed netlist, each from four start states (run 021).

Revision B (release 1.4)
------------------------

Revision B (configuration ``asv_top_b``) has the function of release 1.3 and is checked on the same patched RTL. Its testbench is the ECO's with ``revision_b/tb.patch`` applied after ``eco/tb.patch``, so the inputs that the ECO signed off stay as they were. ``make revision-source`` builds the patched testbench in revision B's build folder, and ``make revision-function`` runs revision B's function checks on it. The patch adds the three cases with WRAP set that the ECO's testbench lacks (finding 3 of the review of the revision B plan in :doc:`design_review`): a capture reset in a wrapped phase step, hresetn in mid-search with WRAP set, and the random reset run with WRAP set. They were written from the specification's sections Search and Phase wrap and from the reset table of :doc:`interface`, not from the RTL. They extend the runs ``wrap_resets`` and ``resets``, so the count stays at twelve.

One case is new. ``unwrapped_up`` in ``tests/cases_b`` is a search with WRAP clear from phase 50 at S = 16, with the phase axis at its reset values but for the start. Its first step skips c + S = 66, which a WRAP left set would cost as code 2, and it ends on phase 40. Its comment lines give the 10 records that change with WRAP set. ``python3 model/make_cases.py`` writes it beside the other two folders, which stay byte for byte as before, and ``--check`` covers all three folders. It failed as it must on a copy of the new folder with one word edited and one file removed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - added checks
   * - wrap_resets
     - A capture reset in wrap_up's wrapped step, once in the capture of c + S = 2 and once in its pass, must give RESULT 5, no word after the three phase requests, the result and log of the search so far, and every configuration register kept. A START without a new configuration must then run wrap_up to its end across the wrap. hresetn falls 20 core cycles after the request of 2, while the pass of c - S = 34 runs. In the first cycle after it AXIS 0 must read 0x04203F00, or in a second search take a byte write that sets WRAP. Every result and configuration register must read its reset value, STATUS must read 0, and START and MEASURE must get ERROR while that pass ends. The cut search may send no settings word and no word once the core has seen the reset. The next search writes AXIS 0 by byte lanes 0 to 2 alone, so unwrapped_up must run with WRAP at its reset value and send 26 as its third request, and wrap_up must wrap with the WRAP written in the first cycle.
   * - resets
     - After release 1.2's ten rounds, eight more on wrap_tiny and wrap_up with WRAP set, with random DSP stalls and PHY disturbances as before. The first three take each reset alone and the others random sets, all at 40 ns, from 0 to 3,000 core cycles after the request of c - S, so that most fall in the wrapped step. Every configuration register must then read the case's value, or its reset value after hresetn, and a full search of wrap_start63 or wrap_start0 must match the model.

Each new case was seen to fail on a copy of the patched RTL with one fault, while the ECO's twelve runs passed on every copy. The other ten runs of revision B's testbench passed on every copy too.

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - fault
     - runs that fail
     - first failure
   * - WRAP cleared by the capture reset
     - wrap_resets, resets
     - AXIS 0 after the capture reset reads 0x04323232, not 0x84323232
   * - WRAP reset by hresetn only while the core is idle or in reset
     - wrap_resets, resets
     - AXIS 0 read in the first cycle after hresetn gives 0x84203F00
   * - WRAP reset by the synchronized copy of hresetn alone
     - wrap_resets
     - a write of WRAP in the first cycle after hresetn is lost, and AXIS 0 reads 0x04203F00

The faults are kept as patches of the patched RTL in ``revision_b/faults``. ``make revision-faults`` applies each to its own copy and runs the runs named for it, after checking that those runs pass on the patched RTL itself. The script failed as it must on a fault patch that changes nothing (not caught), on a patch that does not apply, on a simulator command that gives no verdict, and from a folder without the case files. Four more copies were used to see the other new checks fail: a core that ignores hresetn (words after the reset), the result registers kept through hresetn (RESULT_SETTING after the reset), a capture reset reported as RESULT 4, and START taken while CORE_IDLE is 0. Before this patch the result registers kept through hresetn were caught only through unknown read data at power-up in the four-state simulator. The new random rounds also fail on the ECO's copies with WRAP cleared by the core reset, the start check blind to WRAP and the core's copy of WRAP held at 0.

``signoff run signoff/asv_top_b.toml --only lock,design,bench,coverage,mutants -j 4`` passes the bench with twelve runs, in 1,219 us of simulated time against the ECO's 1,045 us. Coverage reaches 100% of the patched RTL's 804 lines and 336 branches, with the exclusion of the SER cost's saturation as before. The mutants pass both bars with 27 of 30 caught in the general draw (26 needed) and 19 of 20 in the control draw (14 needed), one more proved equivalent. The draws are the ECO's, mutant 110 is caught by ``wrap_resets`` as before, and the four survivors are 8, 15, 17 and 103, whose arguments in section Surviving mutants hold because the patch changes only the testbench.

Not covered here: the netlist simulation of revision B's netlists, which is the sign-off's gatesim check, and the 1.5 GHz grade's period. The random rounds fall at random cycles, so not every reset alone meets the wrapped candidate itself. In the sign-off's run two of the eight rounds fell before the request of c + S. After hresetn the testbench allows a word up to four hclk and four core cycles after the fall, so a core that stopped a few cycles late would pass. The two simulators draw the random rounds differently, so their printed positions differ.

Spare check
~~~~~~~~~~~

``make REV=B spare-check`` (``scripts/spare_check.py``) reads the spare stage's two lists, the final DEF and the final netlist and fails on a group count or kind that differs from the stage's, a group without its 15 cells or with another master, a spare moved, resized or turned, a tied input on no net or on another group's tie, a loaded output of a combinational spare, a spare flop whose clock reaches its port through a clock gate or whose leaf net holds a scheduled macro pin, a spare flop on no chain, on a chain of another clock or with more than its chain link on its output, a netlist and DEF that disagree on a spare pin, and a largest distance from a standard cell to the nearest spare of a kind above its bound. It also fails on a missing file, an unparsed line or a missing section. ``make REV=B spare-check-faults`` makes five bad copies of the final layout and passes only if the check fails on each and names the fault: an input disconnected, an input tied to another group's net, a spare moved by one site (54 nm), a group deleted from the DEF, and a spare flop moved onto a clock gate's output. The cell mix, the clock report, the scan shift check and the floorplan check read the spare list with ``--spares``: spare buffers and delay cells are counted apart from hold buffers, spare flops are listed among the unscheduled sinks, chain lengths count the spare flops, and the spares count as cells in the leg utilizations. Each of those options was seen to fail on a bad list.

Checks of the layout
--------------------

asv_top is one flat level, so the flat timing across a hierarchy that the requirements ask of hardened partitions does not apply; the sign-off's slack check times the whole block at both corners in both modes. The project's own checks cover what the sign-off command does not measure, and ``make signoff`` runs them after it:

.. list-table::
   :header-rows: 1

   * - check
     - script
     - what fails it
   * - scan shift through every chain
     - ``scripts/scan_shift.py NETLIST``
     - a chain that cannot be traced from scan_in to scan_out in the netlist, a scan flop on no chain, a chain across clock domains or ending on a synchronizer's first stage, a scan_en pin off its buffer tree, or a pattern that does not come out after the chain's length with the traced polarity in the simulator
   * - clock insertion, skew and skew schedule
     - ``scripts/clock_report.py``
     - a target of doc/clocking.rst missed at SS in either mode, a missing SPEF or clock net parasitics, or a sink whose arrival cannot be read
   * - hold-buffer area and SLVT share
     - ``scripts/cell_mix.py DEF``
     - over 6% of standard-cell area or over 25% of cells
   * - floorplan and scan targets
     - ``scripts/check_floorplan.py DEF``
     - any of its 23 figures, or 24 with revision B's spare list, whose spares must all be placed as listed (:doc:`Floorplan <floorplan>`, section Checks)
   * - no control output unknown after reset
     - ``scripts/x_check.py``
     - an unknown hreadyout, hresp, coef_valid, coef_data while valid, or hrdata on a read
   * - router markers left
     - ``scripts/route_markers.py``
     - a marker that signoff/pending does not list, or an unreadable count
   * - revision B's spares
     - ``scripts/spare_check.py LAYOUT_DIR`` (``make REV=B spare-check``)
     - a spare that differs from the spare stage's list at the end, an untied or foreign-tied input, a loaded output, a spare flop gated, scheduled or off a chain of its clock, or a distance above its bound (section Spare check)
   * - static drop before routing
     - ``make drop-check`` (``scripts/drop_check.tcl``, ``scripts/drop_check.py``)
     - a rail whose worst pin drops more than the limits' ir_drop_pct of the supply, workload activity on fewer than 95% of the registers, a macro without its power, a grid connectivity fault, or a missing or unreadable voltage table (section Static drop before routing)

Two more checks run on their own make targets, outside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - what fails it
   * - hand-off views read back
     - ``make views-check``
     - a GDS or abstract that disagrees in size, outline, pins or labels, a drawn shape in the notch bands that the abstract hides, a router violation or unrouted net of the wrapper, a timing model whose port slack lies more than 3 ps above or 10 ps below the block's in any handed-over mode and corner, or is negative, a netlist view with other instances or ports, or an equivalence run that is not a proof (:doc:`Integration notes <integration>`, section Reading the views back)
   * - worst paths by class
     - ``make worst-paths``
     - a class that matches no path, a path whose parts do not add up to the timer's slack, an unread report line, or a worst slack more than 0.5 ps from the sign-off's figure
   * - clock paths of the failing classes
     - ``make clock-paths``
     - a failing class without a row, a missing or unreadable field, insertion minus the common path that differs from the divergent delay by over 0.5 ps, a credit that is not the common path's late minus early delay, or a class slack or failing count that differs from a given worst-paths table
   * - the grade's clock ports
     - ``make clock-ports GRADE=1500`` (in ``make project-checks`` of the grade)
     - a clock port that drives more than one pin, or a cell over 10 um from its pin
   * - the occupancy limit's two-cycle path
     - ``make proof``, ``make proof-mutant`` (in CI)
     - a proof that is not PASS (FAIL, undecided or an error), or a mutant copy on which the proof does not fail with a counterexample to one of the harness's assertions (:doc:`Clocking <clocking>`, section Occupancy-limit proof)

Each was seen to fail on a bad input: the scan check on netlist copies with a chain link cut, two flops swapped, a flop moved to another clock and a chain ending on a first stage; the clock report on a changed plan, a 300 ps limit, a missing SPEF, a clock net left out of the SPEF and an unreadable arrival; the floorplan check on the notch pins before its set-back rule, and its pin-table figure on copies of the table with one pin moved and one removed, with another pin added, with two rows swapped, with a pin on another layer, with an unparsed line and without its first line, and on a missing table; the marker check on a count of 3, an unparsed line and a missing file; the cell mix on a hold limit of 0.5%, and its macro trace on DEF copies with a hold buffer moved onto a macro clock pin, a cut NETS section and a hold buffer without its output net. The clock report's group latencies failed on a schedule copy that plans the trial log at -80 ps. The views read-back failed on the fully covered abstract of run 008 (651 router violations), on an abstract with one band shape removed, on the netlist view of run 008 with its fill cells, on a LEF with a pin moved by 0.064 um, on a model slack raised 16.1 ps above the block's under the rule of run 009, on a model hold slack raised 3.1 ps above and a setup slack lowered 10.1 ps below the block's under the present rule (2.9 and 9.9 ps passed), and on block files without the clock-port arrivals or the reset register. The sign-off's rebuilt check failed on a committed model with one delay raised by 5 ps. The clock-path check failed on 22 edited tables (a class row removed, a field emptied, a delay moved by 1 ps, a credit changed, a slack or count that disagrees with the worst-paths table, a missing file) and its session on 11 copies of the script with a check broken. The clock-port check failed on the block's routed DEF, whose core_clk and hclk roots lie 99 and 41 um from their pins and whose cap_clk drives nine pins. The proof failed as it must with an invariant removed (undecided) and with an RTL file missing (error), and the mutant check failed when its edit did not apply. The worst-path script failed on reports with a class emptied, a delay changed, an unknown line and the end cut off, on a sign-off figure moved to 25.5 ps, on a missing sign-off folder and on a misspelt class pattern in a copy of the script.

Static drop before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's drop check reads routed nets (on a placed DEF it stops with "extraction found no routed net"), so ``make drop-check`` judges each rail on the layout before routing: the power grid as the floorplan stage built it, under the cells and macros of the clock-tree stage (``3_cts``), in a session of the layout tool with OpenROAD's drop analysis. Cell power is the typical corner's, the sign-off's power corner, with wire parasitics estimated from placement. The activity is the bench's workload run (``+test=workload``, the run that the sign-off's power check uses) simulated on the RTL at the configuration's core_clk period: ``scripts/register_activity.py`` counts each register bit's and input port's toggles in the dump, the check gives them to the matching register outputs (13,395 of the 13,401 flip-flops; the six left are synchronizer stages, whose dump names differ, and the 4 clock gates and 20 macros are clocked; the 95% share is counted over all 13,425 sequential cells) and input ports, and the timing tool propagates them through the logic. Each macro takes its Liberty power plus the limits' macro power, as the sign-off counts them. The rails are fed at the bump feed points on the M9 straps that ``scripts/bump_sources.py`` also writes for the sign-off's configuration (440 points), and the worst instance pin of each rail is judged against ir_drop_pct of the 0.7 V supply.

Run 017 (runs/) on the released layouts:

.. list-table::
   :header-rows: 1

   * - configuration
     - cells, macros (mW)
     - VDD, VSS before routing
     - sign-off, routed
   * - 1.35 GHz block
     - 47.6, 176.9
     - 1.94%, 2.33%
     - 2.00%, 2.32% (run 009)
   * - 1.5 GHz grade
     - 54.1, 193.4
     - 2.11%, 2.54%
     - 2.18%, 2.53% (run 015)

The pre-route figures lie within 0.07 points of the routed sign-off's on both rails. Cell power before routing is higher than the sign-off's routed workload figure (38.4 mW of cells in the grade's run 015) because the timing tool propagates the register activities through the logic as if each gate's inputs were independent, which over-reads the datapaths, where the sign-off's gate-level workload counts each net's own toggles; the macros, 78% of the power, dominate the drop. With the timing tool's vectorless default activity instead (no table), the grade's cells read 241.3 mW and VDD drops 3.16%, so the workload's activity is what the check rests on.

The check failed on a bad input each way: with one feed point a rail (VDD 63.5%, VSS 35.5%), with an activity table holding only core_clk (0% of registers annotated, VDD 3.16%), with an empty activity table (the session stops), and with one voltage emptied in the VSS table (unreadable row).

The specification's size, about 85,000 placed instances, is read from the sign-off's placement figure (87,995 placed cells in run 008). The size check's bound is wide: it reads the locked cells = 150000, a ceiling of twice the planned 75,000 synthesized cells, as a planned size and allows 1.5 times it.

The scan shift simulation runs the cell models without delays, so it shows the chains' connection and polarity but not shift timing. Shift-mode setup and hold are judged by the sign-off's slack check on the routed layout with the shift mode's constraints. The X check is a short four-state simulation of the RTL from reset, not of the netlist.
