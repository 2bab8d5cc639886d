016: the 1.35 GHz block's release run for release 1.2
=====================================================

Release 1.2 is one commit that both configurations sign off with ``--release``. This is the block's run, on commit 520b43d, in a clean clone at /work/rel12_block beside the locked limits (so the lock check ran), with its build folder under /var/cache and an empty HOME: ``make signoff SIGNOFF_FLAGS="-j 8 --release"``, started in the session that made the grade.

The flow rebuilt release 1.1's synthesized netlist (sha256 66edbf3d) and routed DEF (4f652a22) byte for byte, although the flow scripts now take the grade's settings. The sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  bench        15 of 15 items passed, 219 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  gatesim      20 of 20 items passed, 1931 s
   PASS  ir           2 of 2 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  mutants      2 of 2 items passed, 2326 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS asv_top: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: ... setup_slack_ns=0.024876 hold_slack_ns=0.005242 power_mw=211.28 ...

The figures equal release 1.1's, and the record check passed against runs/signoff.csv.

Not in this record: the project's checks and the views read-back that ``make signoff`` runs after the sign-off were still running when this record was written, and the grade's release run on the same commit has not been made. Both are needed before release 1.2 is signed off. The build stays in /var/cache/arnica-asv/rel12_block.
