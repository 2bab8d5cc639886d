Runs
====

Each row is a run that decided something; its record is the file named in the first column. Figures are at the slow corner with ideal clocks up to placement and propagated clocks after the tree. WNS and TNS are setup, hold is the worst hold slack, area is standard-cell area without the 7,303 um2 of macros.

.. list-table::
   :header-rows: 1

   * - record
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`001_first_synthesis`
     - first full RTL, before the SER read change
     - synthesis
     - -1 (estimate)
     -
     -
     -
     -
     - 11,300
   * - :doc:`002_first_layout`
     - same
     - detailed route
     - +14.7 (global route)
     - 0
     - +5.2
     - 7,377
     - 2,104
     - 13,724 (after the tree)
   * - :doc:`003_count_read`
     - 65e8e9f
     - placement, global route
     - -4.8
     - -16.7
     - not timed
     - 7 edges, all with free tracks
     - not routed
     - 12,563
   * - :doc:`004_routing_and_trees`
     - 65e8e9f
     - final (routed, extracted)
     - +16.9 (flow's extraction)
     - 0
     - +1.3
     - none
     - 0
     - 12,955
   * - :doc:`005_first_signoff`
     - 65e8e9f (frozen)
     - whole sign-off
     - +23.3 (sign-off, func SS)
     - 0
     - +3.7 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,955
   * - :doc:`006_trees_without_regions`
     - 65e8e9f (frozen)
     - whole sign-off (commit a7d5a83)
     - +20.0 (sign-off, func SS)
     - 0
     - +5.7 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,914
   * - :doc:`007_power_grid`
     - 65e8e9f (frozen)
     - whole sign-off (commit 348105f)
     - +21.9 (sign-off, func SS)
     - 0
     - +3.8 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,930
   * - :doc:`008_grid_channels`
     - 65e8e9f (frozen)
     - whole sign-off, ``make signoff`` in a clean clone (commit ae3d4fe)
     - +24.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,915
   * - :doc:`009_release`
     - 65e8e9f (frozen)
     - whole sign-off, ``make signoff`` in clean clones, with ``--record`` (commit 64ff3dc) and ``--release`` (commits 798758f and 8860f8d)
     - +24.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,915
   * - :doc:`010_views`
     - 65e8e9f (frozen)
     - hand-off views and release 1.1, ``make signoff`` with ``--release`` in a clean clone (commit af37d1d), read-back on commit 1d46220
     - +24.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,915
   * - :doc:`011_bench_periods`
     - 65e8e9f (frozen)
     - function checks only, at core_clk 740.7 and 666.6 ps (commit a0f1d9d)
     -
     -
     -
     -
     -
     -
   * - :doc:`012_grade_start`
     - 65e8e9f (frozen)
     - release 1.1's routed layout timed by the sign-off under the 1.5 GHz grade's constraints (commit e3e9462)
     - -49.2 (sign-off, func SS at 666.6 ps)
     - -23,692.5
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,915
   * - :doc:`013_head_release`
     - 65e8e9f (frozen)
     - whole sign-off, ``make signoff`` with ``--release`` in a clean clone beside the locked limits (commit f9249ea), read-back on the same build
     - +24.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,915
   * - :doc:`014_grade_layout`
     - 65e8e9f (frozen)
     - the 1.5 GHz grade's own layout t2, sign-off timing, power and drop on it (commit 6157f8c); first layout t1 and three trees compared
     - +26.2 (sign-off, func SS at 666.6 ps)
     - 0
     - +4.2 (sign-off, func FF)
     - none
     - 0 router
     - 13,518
   * - :doc:`015_grade_record`
     - 65e8e9f (frozen)
     - the 1.5 GHz grade's whole sign-off with ``--record`` on layout t2 (commit 0a7ab5d), project checks and read-back on the same build
     - +26.2 (sign-off, func SS at 666.6 ps)
     - 0
     - +4.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 13,518
   * - :doc:`016_block_release_12`
     - 65e8e9f (frozen)
     - the block's ``make signoff`` with ``--release`` for release 1.2 in a clean clone beside the locked limits (commit 520b43d), with the project's checks and read-back on the same build
     - +24.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,915
   * - :doc:`017_drop_check`
     - 65e8e9f (frozen)
     - static drop before routing on both released layouts (``make drop-check``, commit a7a3287), at the bench workload's activity: block 1.94% / 2.33%, grade 2.11% / 2.54%
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
   * - :doc:`018_grade_release_12`
     - 65e8e9f (frozen)
     - the grade's ``make signoff GRADE=1500`` with ``--release`` for release 1.2 in a clean clone beside the locked limits (commit 520b43d), with the project's checks and read-back on the same build
     - +26.2 (sign-off, func SS at 666.6 ps)
     - 0
     - +4.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 13,518
   * - :doc:`019_eco_bench`
     - 65e8e9f with ``eco/rtl.patch``
     - the phase-wrap ECO's testbench patch and cases: fails on release 1.2's RTL, passes on the patched RTL; function sign-off of ``asv_top_eco1``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`020_eco_round`
     - 65e8e9f with ``eco/rtl.patch``
     - the ECO's round on the block's routed database, five rounds to the layout of record, with the project's checks
     - +24.80 (final stage's extraction; first round -96.21)
     - 0 (first round -3,905)
     - +5.18
     - none
     - 0 router
     - 12,920
   * - :doc:`021_eco_record`
     - 65e8e9f with ``eco/rtl.patch``
     - the ECO's whole sign-off with ``--record``, SIGNOFF PASS; views and read-back
     - +24.8 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,920
   * - :doc:`022_release_13`
     - 65e8e9f with ``eco/rtl.patch``
     - release 1.3: ``make signoff ECO=1`` with ``--release`` in a clean clone beside the locked limits (commit 9336f7e), building the block's base and the ECO, with the project's checks and read-back on the same build; local CI
     - +24.8 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 12,920
   * - :doc:`023_revision_b_bench`
     - 65e8e9f with ``eco/rtl.patch``
     - revision B's test patch: bench, coverage, mutants and three fault copies
     -
     -
     -
     -
     -
     -
   * - :doc:`024_revision_b_layout`
     - 65e8e9f with ``eco/rtl.patch``
     - revision B's three layouts with the spare stage, the ECO stage on the routed database, spare check and project checks
     - +26.2 (final report, func SS)
     - 0
     - +5.35 (final report, func FF)
     - none
     - 0 router
     - 13,169
   * - :doc:`025_revision_b_record`
     - 65e8e9f with ``eco/rtl.patch``
     - revision B's whole sign-off with ``--record``, SIGNOFF PASS; project checks and read-back
     - +26.2 (sign-off, func SS)
     - 0
     - +5.8 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 13,169
   * - :doc:`026_release_14`
     - 65e8e9f with ``eco/rtl.patch``
     - release 1.4: ``make signoff REV=B`` with ``--release`` in a clean clone beside the locked limits (commit e872b8b), with the project's checks and read-back on the same build; local CI
     - +26.2 (sign-off, func SS)
     - 0
     - +5.8 (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 13,169
   * - :doc:`027_result_crossing_bench`
     - 0897525 (before the mend) and e6d9bc2 (mended)
     - the result crossing's sweeps and the last pass kept: fail on the unmended RTL, pass on the mended RTL in all four configurations
     -
     -
     -
     -
     -
     -
   * - :doc:`028_mended_layouts`
     - e6d9bc2, with ``eco/rtl.patch`` for revision B
     - release 1.5 layouts: the mended grade and revision B from synthesis, with the project's checks
     - +32.25 grade, +28.59 revision B (flow, func SS)
     - 0
     - +9.41 grade, +8.56 revision B (flow)
     - none
     - 0 router
     - 13,579 grade, 13,197 revision B
   * - :doc:`029_mended_record`
     - e6d9bc2, with ``eco/rtl.patch`` for revision B
     - record runs of the mended grade and revision B (``--record``)
     - +32.3 grade, +28.6 revision B (sign-off, func SS)
     - 0
     - +9.8 grade, +9.1 revision B (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 13,579 grade, 13,197 revision B
   * - :doc:`030_release_15`
     - e6d9bc2, with ``eco/rtl.patch`` for revision B
     - release 1.5: ``make signoff GRADE=1500`` and ``make signoff REV=B`` with ``--release`` in clean clones beside the locked limits (commit 5ac08d1), with the project's checks and read-back on the same builds
     - +32.3 grade, +28.6 revision B (sign-off, func SS)
     - 0
     - +9.8 grade, +9.1 revision B (sign-off, func FF)
     - none
     - 0 router, 0 DRC
     - 13,579 grade, 13,197 revision B
