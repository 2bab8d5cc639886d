Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below comes with the case that fails, its severity, the fix that went into the specification and the test or run that covers it. A second set of cases, found later by reading the plan, is listed after the first. Bench runs are named by their plusargs (test=NAME) and are described in :doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The core arms bank B, core_rst_n pulses at row 60 and the core re-arms at once. The writer finishes the old capture and raises done, so a stale or wrong-phase bank is replayed with no error. The same happens after a timeout and at power-up with cap_clk stopped.
     - serious
     - Arm and done are a four-phase handshake that the core can cancel. The core arms only with done low, done returns its bank and tag, and a reset on either side ends the exchange with an abort in STATUS.
     - test=core_reset, test=cap_reset (reset in mid-capture with an immediate re-arm, arm in the first cycle after each reset), test=phy (a tag that never arrives ends in timeout)
   * - 2
     - core_rst_n is held for 10 us during a trial-log read. hreadyout stays low for 4,000 hclk cycles, or for ever with core_clk stopped, and a START in the window gets OKAY and is lost.
     - serious
     - The core's reset state is synchronized into hclk. While it is asserted, trial-log reads and START end with ERROR, and a waiting read ends with ERROR when the core reset asserts.
     - test=core_reset (core reset during a waiting log read and during a START write)
   * - 3
     - hresetn is released and the master's first NONSEQ write arrives while a second synchronizer still holds the slave in reset. The write gets OKAY and is dropped.
     - serious
     - The slave leaves reset with hresetn itself, which AMBA releases in step with hclk. Only the assertion and the copies into other domains are synchronized.
     - test=hclk_reset, test=ahb (a write and a read in the first cycle after hresetn rises)
   * - 4
     - START is written and the next transfer changes an axis bound while the core copies the configuration, so the copy mixes old and new bits. hresetn in that window does the same.
     - serious
     - Start is a four-phase handshake. START sets BUSY, configuration writes get ERROR while BUSY, and the core keeps its copy only if the request is still high after the copy.
     - test=ahb (configuration write right after START), test=hclk_reset (hresetn during the start handshake)
   * - 5
     - A pass starts with h1 = -12 while the held samples and the DFE decision come from the previous pass or are unknown after reset. One candidate costed in two replicas gives two costs, and X reaches coef_data in four-state simulation.
     - serious
     - On the first beat of every pass the held samples are zero and the registered decision is the -A level, in the RTL and the model.
     - test=measure (the same candidate after different earlier candidates gives equal counts), test=xcheck and the four-state X check after reset
   * - 6
     - With A set for c1 = 8, the candidate c1 = 24 moves the +-A symbols onto +-3A and saturates the outer ones into bins that had weight 0. Its cost is near zero and the search picks a setting that decides half the symbols wrongly. A gain of one third fails the same way.
     - serious
     - Every tail bin is weighted (reset weight 1), and a candidate in which any level holds fewer than a programmed share of the symbols (reset one eighth) takes the largest cost.
     - test=gain (cases gain_x3, gain_x3_weights, gain_x3_occupancy and gain_third against the model)
   * - 7
     - A measure over 128 captures gives counts up to 1,048,192 and costs up to 255 x 2^20. The setting, cost and per-level statistics then need 144 to 224 bits, but a record is 128 bits.
     - serious
     - The record is the 36-bit setting, a 28-bit saturating cost and four 16-bit saturating tail sums, 128 bits in all.
     - test=measure (case measure_128 saturates the tail sums, measure_full the cost)
   * - 8
     - The phase axis sends phase words on coef_data, which reaches only the coefficient shadow. The PHY never learns the offset, so every phase candidate times out.
     - serious
     - coef_data[63:62] gives the word type. The DSP forwards phase requests to the PHY, as the interface and the integration notes state.
     - every search run: the bench's PHY follows the phase requests and tags its captures, and test=workload ends on the model's phase
   * - 9
     - The capture leg of 140 x 80 um is 45% full while the replica leg of 220 x 80 um starts at 69%, and the trial-log macros (42 um tall) cannot stack in an 80 um leg.
     - serious
     - Each leg is sized from its own contents at 62%, and the trial-log macros stand two by two. The first synthesis gave 11,700 um2 of cells, so the replica leg became 255 x 90 um.
     - the floorplan stage's own start check and scripts/check_floorplan.py; run 002 in runs/
   * - 10
     - 16 two-clock macros at 3 mW give 4.3 W/mm2 in the capture leg, and a mesh fed at points on a 50 um pitch would drop about 7% there against the 3% limit.
     - serious
     - Bumps are modelled as area feed points on the M9 straps, the M8 and M9 straps are wider over the capture leg, and the macros' M4 stripes get a dense M5 grid.
     - sign-off ir check: 5.61% and 5.63% in run 006 with the locked macro power added to the macros' Liberty power (9.12 mW a capture macro), 2.70% and 3.26% on the strengthened grid of run 007, 2.00% and 2.32% with the denser M5, M6 and M7 straps of run 008, whose whole sign-off passes

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - failing case
     - fix
     - covered by
   * - A reset released by a synchronizer but asserted asynchronously reaches synchronous D pins untimed, so flops enter reset a cycle apart and one stray macro write can occur.
     - Both edges of core_rst_n and cap_rst_n are synchronized.
     - test=resets, sign-off crossings check
   * - With coef_ready low past a timeout the word must stay valid.
     - The specification holds coef_valid and the word until taken, also across an abort.
     - test=phy (coef_ready held low past TIMEOUT)
   * - Every costed candidate is logged and four sweeps can pass 512 records.
     - The log wraps, and LOG_COUNT counts records since the start.
     - test=ahb (case log_wrap, 527 records, read back against the model)
   * - Candidates in 6 bits wrap (48 + 32 gives 16) and pass the bounds check.
     - Candidates are computed in 7 bits.
     - test=gain (case bounds)
   * - A skew offset built from buffer delay is smaller at the fast corner.
     - Hold at FF is repaired against the fast corner's own offset.
     - flow/cts.tcl repairs hold with both corners loaded; the post-route table in runs/
   * - The combinational estimate was about 20% low.
     - The estimate was raised, and the first synthesis replaced it.
     - run 001 in runs/
   * - The trial-log macros have 296 inputs, not 540.
     - Corrected in the plan.
     - none needed
   * - A flat run of about 80,000 instances may not reach detailed routing within CI's aim of 30 minutes.
     - Measured: the whole of CI (.ci/run in a fresh clone with an empty HOME, 8 threads), function checks with coverage and mutants, the flow through detailed routing and the final stage, the layout and timing checks of the routed design and the equivalence proof, took 27 minutes on commit 261824c and 54 minutes on commit 6edc221, in which the routed design's constraint checks (constrained, exceptions and sdc of the sign-off) took 35 minutes. The cause of that change was not found. From commit 90daa27 on, CI judges those three on the placed netlist in its early run only, and the whole sign-off judges them on the routed design. CI then took 34 minutes on commit 7f70912, 11 checks passed, one after the other. From commit 227f7d4 on, the function checks run beside synthesis and placement, the early run beside routing and the final stage, and the routed checks beside the equivalence proof, with the thread counts pinned (8 for the flow and the routed checks, 4 for the function checks and the early run). On commit 64ff3dc CI took 18 minutes (1,082 s), 11 checks passed, with the routed checks (634 s) after the flow (448 s) as the longest chain, the function checks 602 s and the early run 485 s beside it, and a peak of 25 GB of memory. On commit fe1378d, with the DSP pin-order figure in the floorplan check, CI took 19 minutes (1,131 s), 11 checks passed. On commit e3e9462, with the 1.5 GHz grade's function checks after the block's (597 s and 584 s), CI took 25 minutes (1,511 s) in a fresh clone with an empty HOME, 13 checks passed.
     - .ci/run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A capture of lane 0 is cancelled while cap_clk pauses, and the core re-arms the same bank and tag because done is still low. The writer never saw the cancel and completes with rows of two lanes.
     - serious
     - The writer returns its synchronized arm level. After a cancel the core arms again only when that level and done are both low and at least 16 core cycles have passed.
     - test=cap_reset and test=core_reset (cancel and immediate re-arm with the same tag)
   * - 2
     - The DFE tap had no scale. With the feedback h1 times the decision, the 6-bit tap can cancel only about 4% of A.
     - serious
     - h1 is a fraction of A with 5 fraction bits, F(v) = floor(h1 d(v) A / 32), in the RTL and the model.
     - every search run against the model
   * - 3
     - The tap capture is taken again, and the first tap step compares new candidates with a centre cost from the older capture.
     - serious
     - A centre pass replays the current setting on the tap capture before the first tap step and replaces the stored cost.
     - test=gain (case retake)
   * - 4
     - hresetn alone clears BUSY while the search runs on, so its result could answer a new START.
     - serious
     - The core aborts on a synchronized hclk reset, and START is refused until the core reports idle and its run has been seen to end.
     - test=hclk_reset
   * - 5
     - hresetn asserted near an hclk edge clears some configuration registers a cycle before the start request, so the core copies a half-cleared configuration.
     - serious
     - The slave's reset is hresetn OR its two-flop synchronized copy, so the whole domain enters reset on one edge and leaves it at once.
     - test=hclk_reset (hresetn during the start handshake, swept over the hclk phase)

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The release run of release 1.1 ran on commit af37d1d and the views read-back on commit 1d46220, so no single commit was seen to pass both, although 1d46220 changed only the read-back's own block session.
     - minor
     - A release run is ``make signoff``, which runs the read-back after the sign-off, in one clean clone of one commit.
     - run 013 (``make signoff`` with ``--release`` in a clean clone of one commit)
   * - 2
     - The lock check was not applicable in the release clone, because no locked limits stood beside it, so the release's own run did not compare the limits with the locked copy.
     - minor
     - The release clone is made beside the locked limits, so that the lock check runs in the release run itself.
     - run 013
   * - 3
     - The cap_clk port net carries the eight capture write-clock buffers and the tree's root, 45.6 fF of wire and pins, so a driving cell at the top sees a lumped load and times the capture bus up to 20 ps optimistic at SS.
     - minor
     - The 1.35 GHz block keeps that net while its layout stands, and doc/integration.rst gives the arrival to use at the model's cap_clk pin. In the 1.5 GHz grade each clock port drives one cell near its pin.
     - doc/integration.rst, section Port timing; the grade's clock-port check (``make clock-ports GRADE=1500``), which passed in runs 015 and 018: each clock port drives one root buffer 2.3 to 4.9 um from its pin

Review of the 1.5 GHz grade
---------------------------

The plan of the 1.5 GHz grade and its limits were reviewed against the released design before any work on the grade.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The testbench stepped its core-reset sweeps by 0.7407 ns and placed the resets around the capture's done at 1,543/1,000 core cycles per cap_clk cycle. At 666.6 ps the positions meant for done minus 6 to done plus 13 fell 23 to 45 core cycles early, so no reset met the crossing of done into the core, and the bench still passed. Locked as it stood, it could not be mended.
     - serious
     - Before the bench is locked, every delay and sweep follows the clock periods in force, each sweep is placed from an event that the bench observes, and the arm and done sweep fails unless it covers done minus 6 to done plus 13.
     - run 011: bench, coverage and mutants at 0.7407 and 0.6666 ns, the reset positions printed beside the cycle at which done is seen; the old placement fails the new check at both periods
   * - 2
     - An RTL change for the grade (a tap register for each pass, carry registers in 128 counters) adds state and new mutants. One new survivor among the 30 general mutants fails the bar of 26, and the locked bench cannot be given a better test, so neither grade could be released. A reset pipeline stage would move the interface's reset timing, which the locked bench checks.
     - serious
     - Constraint and physical means come first. An RTL change passes bench, coverage and mutants on both configurations before it is taken further, changes no interface cycle count or reset timing, and prefers forms that add no state.
     - CI runs ``signoff run --only lock,design,bench,coverage,mutants`` on signoff/asv_top.toml and signoff/asv_top_1500.toml on every landing; doc/clocking.rst, section Plan of means
   * - 3
     - Run 009's path classes left out the FFE-to-slicer and prefix stages, the beat counters, the clock-gate enables, recovery and removal, so anything there under +74.1 ps at 740.7 ps would fail at the grade unseen. The planned two-cycle path named the search's operands, but ``occupancy_limit`` is ``occupancy * symbol_count``, and ``symbol_count`` is a register of its own.
     - serious
     - Every endpoint falls in one class, with a class for the rest, and the failing endpoints over the classes must equal the timer's count. The two-cycle path covers both operand registers, ``ser_occupancy`` and ``symbol_count``, with a proof that fails once on an operand that changes.
     - run 012: 1,160 failing endpoints over the classes, equal to the timer's and the sign-off's count, 363 of them in the class of other endpoints at -42.3 ps; the stop seen to fail on a report with one endpoint taken out. The proof was planned here and was then run: ``make proof`` and ``make proof-mutant`` in CI (section Review of the grade's closure).
   * - 4
     - Two flat flows side by side in CI need about 16 threads and 40 GB, and a release of both grades is four runs of about two hours, more than one session holds.
     - minor
     - CI runs both grades within about 45 minutes, and the release is spread over sessions, each landing between runs.
     - CI runs the grade's function checks after the block's on the same threads (584 s beside 597 s in a local run of .ci/run); the grade's flow was not in CI then, since it had none. Since commit 6157f8c CI runs the grade's flow, early run, ECO stage, routed checks and equivalence after the block's, and the two proofs: a local run of .ci/run in a fresh clone of commit 40ad400 with an empty HOME passed 26 checks in 2,705 s (45 minutes, 9.1 GB at most), and rebuilt the block's routed DEF of release 1.1 and the grade's of run 014 byte for byte. With the drop check before routing of both configurations beside their routing (106 and 103 s), a local run of .ci/run in a fresh clone of commit 12c7d2b with an empty HOME passed 28 checks in 2,439 s (41 minutes, 9.1 GB at most), with the same two DEFs. Release 1.2's two release runs were made on one commit (520b43d) in two sessions, the block's (run 016) at the end of one and the grade's (run 018, 90.6 minutes) in the next, each landing between runs.
   * - 5
     - The locked pending row ``*`` also admits rows of the 1.35 GHz block, whose regressions could then be listed.
     - minor
     - The row is kept as the lock of a job that pushes speed, and the 1.35 GHz block keeps no open item.
     - signoff/pending is empty; run 013 signs off the block at the head of the project with nothing open. The locked files hold no pending list yet.

Smaller points of that review, all taken into the grade's limits: the macros' power for IR analysis scales with their core_clk rate (3.4 and 4.5 mW); the limits name the grade as the source of their period; the trial-log write starts at +239.3 ps, not +275; the grade's views go in a folder of their own, since the block's rebuilt patterns would match them. Crossing bounds stay out of the limits, as the project derives them from the period (doc/clocking.rst, section 1.5 GHz grade).

Review of the grade's closure
-----------------------------

The starting table and the plan of means (run 012) left five points open, which the grade's own layout answers.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The what-if closed setup with SLVT alone at +0.15 ps, keeping release 1.1's placement and parasitics and timing no hold, so it promised no margin for routing, the ECO or hold repair.
     - serious
     - The grade has its own flow with SLVT in every repair, a setup margin after the tree and a scripted ECO stage on the routed design's own extraction.
     - run 014: the sign-off's timing of layout t2, setup +26.2 ps at SS and hold +4.2 ps at FF, every class beside the starting table (SER and search -49.2 to +34.8, FFE -41.5 to +27.6, other -42.3 to +31.8) with 5,758 SLVT cells (6.15%)
   * - 2
     - About 45 ps of every failing path went to the derates on the clock tree, and how much of it the common path gives back was not measured by class.
     - minor
     - ``make clock-paths`` tables, for the worst path of each failing class, the launch and capture insertion, the parting pin and the clock's cost after the credit. Tree changes are judged at the tree stage.
     - doc/clocking.rst, section Closure of the grade: 6 to 15 ps of cost on the replica classes, 35 ps on SER and search. Run 014: stronger drivers with larger clusters and smaller clusters both lost at the tree stage, so the tree keeps the block's settings
   * - 3
     - The candidate registers' two-cycle family was set aside without a figure.
     - minor
     - Measured with ``make grade-whatif CANDIDATE_TWO_CYCLE=1 REPORT_LEAKAGE=1`` and left out, with the reason written in the plan.
     - doc/clocking.rst, section Plan of means: 784 fewer SLVT cells and 1.7% less leakage at SS in the what-if. ``make proof-candidate`` proves the family, and fails on its mutant, but is not in CI since the family is not taken
   * - 4
     - Hold at FF starts at +5.2 ps on the released layout, and every SLVT cell lowers hold slack at FF.
     - serious
     - Hold is repaired in the ECO stage to 8 ps in the router's timer, which reads the capture bus's hold 5 ps better than OpenSTA, and the hold buffers are measured against 6% of cell area.
     - run 014: the first layout left +1.0 ps, layout t2 +4.2 ps at FF (capture bus) with hold buffers at 1.04% of cell area
   * - 5
     - The occupancy limit's proof was planned, not run, and its planned property, that neither operand changes at the edge after either changed, is false, since ``symbol_count`` follows ``ser_occupancy`` one edge later.
     - serious
     - SBY proves by k-induction that each operand holds for two edges and that the starved registers load in neither of the two cycles after a change. The case of a core reset seen during a search is argued, not proved.
     - ``make proof`` and ``make proof-mutant`` in CI: the proof passes in 30 to 40 s and fails at step 3 on a copy of the RTL whose ``ser_occupancy`` follows the AHB register (doc/clocking.rst, section Occupancy-limit proof)

Review of the phase-wrap ECO plan
---------------------------------

The plan of release 1.3, the phase wrap made as a functional ECO on the routed 1.35 GHz block (configuration ``asv_top_eco1``), was reviewed against the requirements, the specification, the interface and the sign-off's notes on frozen layouts and ECOs before any work on it. No failing case was found for S = 32, min above max, WRAP written while busy, an abort, a capture timeout or scan shift. The plan was fixed as below, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The ECO's round starts from the block's routed database late in CI, and detailed routing, antenna rounds, equivalence, the early run and the patched RTL's function checks come on top, so CI would grow well past its plan of 45 minutes.
     - serious
     - CI runs the ECO's round straight from the block's routed database while the grade's flow runs, and its time is measured.
     - run 022: a local .ci/run in a fresh clone of commit 787ec4a with an empty HOME passed 37 checks in 2,978 s (50 minutes), the ECO's round, repair and final stage taking 553 and 496 s beside the grade's flow. From release 1.5, which supersedes the ECO's layout with revision B's, the round is outside the build and CI and runs at commit 0897525 (run 028)
   * - 2
     - Repair after the patch upsizes a start cell, legalization moves it at 62 to 70% utilization, and the frozen placement fails, since its exceptions list only added flops and removed cells. Antenna diodes meet the same case.
     - serious
     - Every start cell stays locked and a round in which one moves fails. Repair works on the patch's own cells first, with the block's cells set untouchable, then swaps only the threshold flavour of block cells, and pads hold only where it is missed.
     - runs 020 and 021: the frozen check passes with placement kept, cells_moved 0 and cells_resized 0; the repair resized three of the patch's own cells (``u_search.phase_wrap`` to SDFHx2 LVT, one inverter to x2, one AND4 to LVT). The kit has no antenna rules, so no diode was added
   * - 3
     - Centre 63, S = 16, WRAP set: c - S is 47 and c + S is 15, tied below the centre. The specification takes c - S, while a comparator that breaks ties by value takes 15.
     - minor
     - The specification says c - S. A wrapped case with equal costs at 47 and 15 was added.
     - bench case ``wrap_tie`` (test=wrap), which fails on a copy of the RTL that takes the lower code (run 019)
   * - 4
     - At the far end of the long leg the nearest core_clk leaf can be the trial-log macros' early leaf, 60 ps off nominal, and the router can move clock trunks and shift the scheduled groups.
     - minor
     - Each new flop hangs on the leaf of a sibling register of its own clock, and the round stops if that leaf clocks a macro. The clock report is read again on the ECO's layout.
     - run 020: ``u_search.phase_wrap`` on ``u_search.measure``'s leaf and ``u_ahb.axis_wrap`` on ``u_ahb.axis_step[0]``'s, both register leaves; the clock report of the ECO's layout has no miss (table in run 020)
   * - 5
     - Every release 1.2 case runs with WRAP clear and no planned case holds a reset, so a patch that clears the hclk WRAP flop on the core reset, or keeps it through hresetn, passes.
     - minor
     - Cases with WRAP set: after hresetn alone AXIS 0 bit 31 reads 0, after core_rst_n alone a START with phase min above max is accepted once CORE_RESET falls and the search wraps, and the start handshake's reset sweep runs once with WRAP set.
     - bench run test=wrap_resets, which fails on copies of the RTL whose WRAP is cleared by the core reset (run 019)
   * - 6
     - The router also moves neighbouring wires and clock trunks, so a goal on nets_rerouted derived from the patch's size can fail.
     - minor
     - cells_added, cells_removed and cells_resized are bounded from the patch, cells_moved is held at 0, and nets_rerouted is bounded from the first measured round.
     - signoff/asv_top_eco1.toml: the first measured round rerouted 119 nets for the 47 cells of the patch, and the goal allows 238 (run 020)

Two points from the review of release 1.2 were taken up with the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 7
     - Release 1.2 judged the FF offsets against 15 ps of plan, which the specification does not ask: its offset targets are at SS, and hold is checked at FF.
     - minor
     - The README gives the specification's target as met at SS, and keeps the FF offsets as information with the delay ratio of the kit's buffer cells that explains them.
     - README, section Release 1.2 (open or weak); ``scripts/corner_ratio.py``
   * - 8
     - The records of runs 016 and 018 named machine paths for their clones.
     - minor
     - Run records name a clone by its role from run 019 on, and the two records were rewritten so.
     - runs 016, 018 and later

Review of the revision B plan
-----------------------------

The plan of release 1.4, revision B of the 1.35 GHz block laid out again with spare cells (configuration ``asv_top_b``), was reviewed against the requirements, the whole plan, the floorplan and clocking documents with their measured figures, and the sign-off's notes on frozen layouts, ECOs and spares, before any work on it. The group's area, the count, the pitch, the coverage distance, the area share and the utilization were computed again. No failing case was found in the utilization against the 70% placed limit, the SLVT share, the hold-buffer count, the tie cells' loads, or the leakage and drop of tied spares. The plan was fixed as below, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Spare flops are scan flops, and the scripts find flops by type. Inserted before stitching with a tied clock pin, a spare stops the stitcher; inserted after it, the scan shift check finds scan flops on no chain and off the scan-enable tree, and the clock report stops at a tied clock pin.
     - serious
     - The spare stage runs after global placement and before stitching, names every spare with the prefix ``spare_`` and writes their list. Each spare flop is clocked from the ungated net of its neighbourhood's clock before the trees and stitched into a chain of that domain, with only D tied.
     - run 024: the scan shift check passes on all 8 chains with the 205 spare flops in them, and the clock report counts them among the unscheduled sinks with no miss
   * - 2
     - Global route runs only after the trees, so a region without free tracks is not known when the spares are placed, and a grid point that moves out of a region wider than about 10 um leaves cells further than about 10 um from a spare.
     - serious
     - The congested regions come from release 1.2's global route of the same floorplan (``make congestion-map``). The spare check's bound is derived from the geometry, and every moved or dropped point is listed with its distance.
     - run 024: the spare check's distance table and point list on revision B's final DEF. The largest distance is 41.5 um over the L and 24.0 um over the control region, within bounds of 47.7 and 30.4 um
   * - 3
     - New cases in eco/tb.patch would change the ECO's signed-off inputs, and a case that failed on the patched RTL would lock revision B out.
     - serious
     - The cases go into revision B's own test patch, ``revision_b/tb.patch``, applied after eco/tb.patch. Both ECO patches are locked as at release 1.3.
     - run 023: revision B's bench with the three cases passes and each case fails on a fault copy written for it; run 025: ``signoff run --only lock`` passes on all four configurations beside the locked folder, the ECO's among them
   * - 4
     - A spare flop connected later to the nearest leaf can land on the trial-log macros' early leaf, 60 ps early at SS, or behind a clock gate.
     - serious
     - Spare flops are clocked in the base from the ungated net, so the tree builder balances them as unscheduled sinks.
     - run 024: the spare check holds every spare flop to an ungated leaf without a scheduled sink and is seen to fail on a flop moved behind a clock gate; the clock report's spare flops lie within the unscheduled spread
   * - 5
     - The group was counted as 14 cells, not 15, and the L's rows as 20,100 um2, not 21,600.
     - minor
     - The figures are derived again from revision B's own synthesis and geometry (:doc:`floorplan`, section Spare groups).
     - run 024: the spare check counts 205 groups of 15 cells, 263.0 um2, 2.00% of the standard-cell area
   * - 6
     - The X check simulates the RTL, which has no spares, and revision B's size comes from its own synthesis, not from the ECO's netlist.
     - minor
     - The netlist simulation of the sign-off and the spare check cover the spares.
     - run 025: the sign-off's gatesim check on revision B's synthesized and routed netlists

One point from the review of release 1.3 was taken up with revision B.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 7
     - The grade's ECO stage (``flow/eco.tcl``) passes one of the router's own repair options outside tools/.
     - minor
     - The stage takes it from the tools' repair hook, as the phase-wrap ECO's repair stage does.
     - run 026: a local CI run rebuilt the grade's routed DEF byte for byte (d05e05bb…) with the changed stage
