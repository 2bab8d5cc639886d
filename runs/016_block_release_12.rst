016: the 1.35 GHz block's release run for release 1.2
=====================================================

Release 1.2 is one commit that both configurations sign off with ``--release``. This is the block's run, on commit 520b43d, in a clean release clone placed beside the checkout's locked limits (so the lock check ran), with its build folder linked to the machine's cache and an empty HOME: ``make signoff SIGNOFF_FLAGS="-j 8 --release"``, started in the session that made the grade.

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

The figures equal release 1.1's, and the record check passed against runs/signoff.csv: power 211.3 mW at TT, of which 2.62 mW leakage and 177.0 mW the macros', beside 0 SLVT cells; drop 2.32% on the worse rail (VSS); 87,995 placed cells.

Project checks and read-back, on the same build and commit, in the next session (``make project-checks``, then ``make -j 4 views-check``, both in the release clone with the empty HOME): the checks that ``make signoff`` runs after the sign-off had been cut by the end of the session that started this run, so they were run again by hand. The cut session had left four empty port tables in the read-back folder, which make then took as built and the model step stopped on ("no reference or port arrival of core_clk"); the folder was removed and the read-back run again. Commit a7a3287 makes the read-back write its table under a temporary name, so that a cut session leaves none.

.. code-block:: text

   scan shift passed on build/layout/5_final.v
   clock report: 0 misses
   slvt cells 0 (0.00% of cells, limit 25%)
   hold buffers 1678, area 130.1 um2 (1.01% of standard-cell area, limit 6%)
   scan chains              8 complete of 8, lengths 2071 2071 2071 2071 2071 2066 539 441 ok
   floorplan: 23 figures met, 0 missed
   x check passed
   views layout: 0 missed
   views netlist: 0 missed
   equivalence: eqcheck exit 0 (0 is a proof)
   views route: 699 nets, 0 unrouted, 0 router violations
   largest model slack above the block's: hold +0.96 ps, setup +0.11 ps
   views timing: 0 missed

The drop check before routing (run 017) came after this commit and is not part of this run's project checks.
