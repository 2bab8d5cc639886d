019: the phase-wrap ECO's testbench and cases
=============================================

Release 1.3 adds WRAP to the phase axis of the 1.35 GHz block as an ECO, so its tests come as a patch of release 1.2's locked testbench (``eco/tb.patch``) and a second folder of model cases (``tests/cases_eco1``). The patch was written from the specification's section Phase wrap, and run first on release 1.2's RTL, where it must fail, and then on the RTL with ``eco/rtl.patch``, where it must pass.

Two choices shaped it. The channel of the bench's PHY has its best phase at code 40, 24 codes below the wrap, so no search could cross the wrap upward to an optimum. The PHY now samples code p at the channel's phase (p + rotation) mod 64, with the rotation in word 18 of a case file, which is 0 in every release 1.2 case. The sign-off allows twelve runs, and release 1.2 uses ten, so the new cases share two runs, ``wrap`` and ``wrap_resets``.

Two faults of the first version were found on the way. On release 1.2's RTL a refused START left the bench waiting for a third phase request until the watchdog ended the run after 3 ms of simulated time. The runs that aim at the third request now stop with BENCH FAIL as soon as the search ends without it. The write of byte lane 2 alone first carried bit 31 high, so it could not fail on a design that takes WRAP from any byte lane. With bit 31 low it fails on such a copy of the RTL.

Results
-------

On release 1.2's RTL all twelve runs fail on ID, which reads 0x41535614::

    MISMATCH 58.9 ns: ID 41535614
    MISMATCH 118.8 ns: AXIS 0 after a write of all ones is 00000000073f3f3f, expected 00000000873f3f3f
    MISMATCH 2378.0 ns: wrap_up: settings word 1 is 4000000280f824f2, expected 8000000000000022
    MISMATCH 321.4 ns: write of 00000001 to 0004 refused

The last line is ``wrap_resets``, whose START of wrap_down (min 20 above max 10) is refused. On the patched RTL all twelve runs pass. Eight copies of the patched RTL with one fault each (:doc:`../doc/verification`, section Phase-wrap ECO) each fail the run meant for it and pass release 1.2's ten runs. ``signoff run signoff/asv_top_eco1.toml --only lock,design,bench,coverage,mutants -j 4``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 73 s
    PASS  coverage     4 of 4 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 559 s
    SIGNOFF PARTIAL asv_top_eco1 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, asv_top
     - release 1.3, asv_top_eco1
   * - bench runs
     - 10
     - 12
   * - lines covered
     - 798 of 798
     - 804 of 804
   * - branches covered
     - 333 of 333
     - 336 of 336
   * - mutants, general draw
     - 27 of 30 (26 needed)
     - 27 of 30
   * - mutants, control draw
     - 19 of 20 (14 needed), one proved equivalent
     - 19 of 20, one proved equivalent
   * - survivors
     - 8, 15, 17, 103
     - 8, 15, 17, 103
   * - pass and fill cycles
     - 1,037 and 13
     - 1,037 and 13

The draws are release 1.2's plus mutant 110, the reset value of the AHB side's WRAP, which ``wrap_resets`` catches. A second draw with ``--seed 2`` passes both bars too (26 of 30, 16 of 20), catches its one mutant in the patch and leaves eight survivors in release 1.2's logic, which were not analysed. The survivors keep their arguments, and the survivor proofs hold on the patched RTL. The twelve runs take 11.7 s of simulation together. Release 1.2's case files are unchanged byte for byte, and ``python3 model/make_cases.py --check`` passes on both folders.

Not checked here: gate-level simulation of the patched netlist, a capture reset or hresetn in mid-search with WRAP set, and the random reset run with WRAP set. The 1.5 GHz grade keeps release 1.2's function and testbench, so the patched testbench is not part of its sign-off. It also passes at 666.6 ps on the patched RTL.
