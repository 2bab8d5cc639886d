017: static drop of both configurations before routing
======================================================

``make drop-check`` and ``make drop-check GRADE=1500`` on commit a7a3287, on the build folders that hold the released layouts (the block's release 1.1 layout, DEF 4f652a22, and the grade's layout t2 of runs 014 and 015). Each judges the floorplan's grid under the clock-tree stage's cells at the bench workload's activity, with the macros at their Liberty power plus the limits' macro power (doc/verification.rst, section Static drop before routing). Four threads for the layout session; about 100 s each, 95 s of it reading the workload's dump.

.. code-block:: text

   1.35 GHz block (core_clk 0.7407 ns in the workload run)
   power: cells 47.6 mW, macros 176.9 mW (20), registers with workload activity 99.8%
   VDD: worst drop 13.60 mV, 1.94% of 0.7 V over 93441 pins, limit 3% ok
   VSS: worst drop 16.33 mV, 2.33% of 0.7 V over 93441 pins, limit 3% ok
   drop check passed

   1.5 GHz grade (core_clk 0.6666 ns in the workload run)
   power: cells 54.1 mW, macros 193.4 mW (20), registers with workload activity 99.8%
   VDD: worst drop 14.79 mV, 2.11% of 0.7 V over 98515 pins, limit 3% ok
   VSS: worst drop 17.76 mV, 2.54% of 0.7 V over 98515 pins, limit 3% ok
   drop check passed

Beside the sign-off's drop on the routed layouts (block 2.00% / 2.32%, run 009; grade 2.18% / 2.53%, run 015), the pre-route figures differ by at most 0.07 points. The grade's VSS figure, 2.54%, is what the architecture expected before routing (about 2.6%), and it is under the 3% limit.

Decided: the grade's floorplan and grid stand without change; the check joins the project checks of both configurations and CI.

Also run, to see the check fail: the grade's check with one feed point a rail (VDD 63.54%, VSS 35.48%, failed), with an activity table that holds only core_clk (vectorless default activity, cells 241.3 mW, VDD 3.16%, failed on the activity share and the drop), with an empty activity table (the session stops), and with one voltage emptied in the VSS table (failed on the unreadable row).
