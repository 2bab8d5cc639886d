005: first whole sign-off
=========================

The layout of commit 35127f2, rebuilt from a clean build folder, went through the whole sign-off (``signoff run signoff/asv_top.toml -j 8``, 26 minutes). It failed four checks and passed 25::

    PASS  slack        36 of 36 items passed, 340 s
    PASS  routing      6 of 6 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1412 s
    PASS  mutants      2 of 2 items passed, 1555 s
    FAIL  electrical   12 of 13 items passed, 338 s
            fail port_buffers: 60 ports meet logic with no buffer or pad between: haddr[0], haddr[10], ...
    FAIL  gatesim      0 of 20 items passed, 1139 s
            fail synth/test=workload: fails from seed1: BENCH FAIL, after: MISMATCH 1.1 ns: : settings word 0 ...
    FAIL  ir           0 of 2 items passed, 1325 s
            fail drop/VDD: 5.5624 % (at most 3), 38.9 mV at g_bank[0].g_macro[7].u_sram.u_macro (94.78, 152.064)
            fail drop/VSS: 5.6287 % (at most 3), 39.4 mV at g_bank[1].g_macro[4].u_sram.u_macro (5.276, 151.68)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for asv_top: run once with --record, and commit it
    SIGNOFF FAIL asv_top (not signed off): 25 passed; failed: gatesim, ir, electrical, record

An earlier start of the same run stopped in the netlist reader, because a skew-schedule buffer and its output net had one name (commit 35127f2 fixed that).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and three corners
     - +23.3 ps (func, SS)
   * - hold slack
     - +3.7 ps (func, FF)
   * - placed cells, cell area
     - 88,246, 12,955 um2
   * - power on the workload
     - 210.9 mW, of which 177.0 mW in macros
   * - clock skew and latency by the clocks check
     - 51.1 ps, 248.3 ps
   * - coverage
     - 100% of lines, 100% of branches
   * - mutants caught
     - 90% of the general draw, 95% of the control draw

Causes and fixes
----------------

Port buffers. The AHB inputs met logic directly, since nothing in the flow buffered ports that repair did not touch. Placement now runs ``buffer_ports`` before electrical repair (commit 09671d7). A layout with it routed clean and timed at +23.4 ps setup and +6.9 ps hold by the flow's extraction.

Gate-level runs. The netlists start from random states and offered a settings word at 1.1 ns, before the reset synchronizer had acted, and the bench's DSP model took it. The bench now judges the settings port only after power-up (commit e6391ce).

IR drop. Each capture macro draws 6.12 mW in the sign-off's power report: the configuration's 3 mW for the macro is added to what the macro's Liberty view gives at the workload's activity, about 3.1 mW, while the specification asks the analysis to assume 3 mW a macro in all. The drop is the sign-off's with about twice the specification's macro power in the capture leg. The grid is being strengthened all the same, and the item stays in signoff/pending with this reason.

Record. The run was made without ``--record``, so the sign-off had no committed figures to compare with.
