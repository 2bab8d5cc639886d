029: record runs of the mended grade and revision B
===================================================

On the layouts of run 028, in the working checkout with the sign-off's inputs of commit 0b5dade (the later commits up to d79ac35 change documents, records and the ECO's configuration only), ``signoff run signoff/asv_top_1500.toml -j 12 --record`` (30 minutes) and then ``signoff run signoff/asv_top_b.toml -j 8 --record`` (36 minutes, beside a local CI run) gave SIGNOFF PASS with 29 checks passed each, and wrote the new figures of both configurations into runs/signoff.csv. The views that the rebuilt check compared are the ones ``make views`` wrote on the same layouts, committed in 0b5dade.

::

    SIGNOFF PASS asv_top_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=86328 cell_area_um2=13579 wire_length_um=5.3764e+05 power_mw=232.04 period_ns=0.6666 setup_slack_ns=0.032254 hold_slack_ns=0.009835 ...
    SIGNOFF PASS asv_top_b: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=81182 cell_area_um2=13197 wire_length_um=5.2456e+05 power_mw=211.52 period_ns=0.7407 setup_slack_ns=0.028587 hold_slack_ns=0.009094 ...

.. list-table::
   :header-rows: 1

   * - figure
     - grade, run 015
     - grade, this run
     - revision B, run 025
     - revision B, this run
   * - setup slack, func SS
     - +26.2 ps
     - +32.3 ps
     - +26.2 ps
     - +28.6 ps
   * - hold slack, func FF
     - +4.2 ps
     - +9.8 ps
     - +5.8 ps
     - +9.1 ps
   * - power at TT, of which leakage
     - 231.9 mW, 2.70 mW
     - 232.0 mW, 2.71 mW
     - 211.6 mW, 2.63 mW
     - 211.5 mW, 2.62 mW
   * - static drop VDD, VSS
     - 2.18%, 2.53%
     - 2.17%, 2.53%
     - 2.00%, 2.32%
     - 2.01%, 2.32%
   * - synthesized cells (the sign-off's size figure)
     - 85,941
     - 86,328
     - 81,125
     - 81,182
   * - placed cells, cell area
     - 93,622, 13,518 um2
     - 94,400, 13,579 um2
     - 91,406, 13,169 um2
     - 91,492, 13,197 um2
   * - wire length
     - 534,521 um
     - 537,643 um
     - 519,950 um
     - 524,559 um
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 805 of 805, 339 of 340
     - 100%, 100%
     - 811 of 811, 342 of 343
   * - mutants
     - 27/30, 19/20
     - 27/30, 19/20
     - 27/30, 19/20
     - 27/30, 19/20

The patched RTL synthesizes to 57 more cells than before the mend, and the grade to 387 more, where the fresh synthesis lands differently. Both layouts have more slack than before, as a fresh placement may give. The branch that coverage leaves is the same in both, the RESULT 6 arm of ``run_kept`` in ``asv_ahb_regs`` (run 027). Gate-level simulation ran every bench run, the new core_reset sweeps included, on both netlists of each configuration from three random starts and from all ones (20 and 24 items).

The record runs do not compare figures. The release runs (run 030) compare theirs with these.
