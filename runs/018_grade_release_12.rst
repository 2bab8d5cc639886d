018: the 1.5 GHz grade's release run for release 1.2
====================================================

The grade's half of release 1.2, on the same commit as the block's run 016 (520b43d): a clean release clone placed beside the checkout's locked limits (so the lock check ran), its build folder linked to the machine's cache and an empty HOME, ``make signoff GRADE=1500 SIGNOFF_FLAGS="-j 8 --release"``. The whole target took 90.6 minutes (11.7 GB at most): the flow from synthesis to the final stage 16 minutes, the views and the steps before the sign-off about 28, the sign-off about 37, and the project checks and the read-back on the same build 10.

The flow rebuilt run 015's synthesized netlist (sha256 b1baa56f) and routed DEF (d05e05bb) byte for byte. The sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  bench        15 of 15 items passed, 166 s
   PASS  slack        36 of 36 items passed, 477 s
   PASS  gatesim      20 of 20 items passed, 1688 s
   PASS  ir           2 of 2 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 2072 s
   PASS  mutants      2 of 2 items passed, 2180 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=85941 cell_area_um2=13518 power_mw=231.94 period_ns=0.6666 setup_slack_ns=0.026163 hold_slack_ns=0.004186 ...
   SIGNOFF PASS asv_top_1500: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal run 015's (record check passed against runs/signoff.csv): setup +26.2 ps at func SS, +99.6 at TT, +138.9 at FF; hold +4.2 ps at FF; 93,622 placed cells; power 231.9 mW at TT with 2.70 mW of leakage and 193.5 mW of macros; drop 2.53% on the worse rail (VSS).

Project checks and read-back, run by ``make signoff`` after the sign-off on the same build:

.. code-block:: text

   scan shift passed on build/asv_top_1500/layout/5_final.v
   clock report: 0 misses
   slvt cells 5758 (6.15% of cells, limit 25%)
   hold buffers 1837, area 141.1 um2 (1.04% of standard-cell area, limit 6%)
   scan chains              8 complete of 8, lengths 2071 2071 2071 2071 2071 2066 539 441 ok
   floorplan: 23 figures met, 0 missed
   x check passed
   clock ports: met, each drives one pin within 10 um
   views layout: 0 missed
   views netlist: 0 missed
   equivalence: eqcheck exit 0 (0 is a proof)
   views route: 699 nets, 0 unrouted, 0 router violations
   largest model slack above the block's: hold +0.62 ps, setup +0.09 ps
   views timing: 0 missed

``make signoff`` exited 0. With run 016, both configurations sign off commit 520b43d with ``--release`` and nothing open, and both sets of views are read back on their release builds: release 1.2. The static drop before routing (run 017) came after this commit and is not part of the run's project checks.
