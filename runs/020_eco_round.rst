020: the phase-wrap ECO's round on the block's routed database
===============================================================

Release 1.3 adds WRAP to the phase axis of the routed 1.35 GHz block as a functional ECO (configuration ``asv_top_eco1``). ``make ECO=1 final`` rebuilds the block on the way (its netlist and routed DEF are release 1.2's, 66edbf3d… and 4f652a22…), applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy, synthesizes the patched RTL as the equivalence reference (81,125 cells, 13,403 flops), and runs two stages on the block's ``5_final.odb``:

- ``flow/wrap_eco.tcl`` makes the gate-level patch at the nets where the function differs, places its cells in free sites beside their fan-in with every start cell locked, and reroutes the touched nets (``4_wrap``).
- ``flow/wrap_repair.tcl`` repairs on the patched layout's own extraction, first the patch's cells alone with the block's cells untouchable, then the block's cells by threshold flavour only, and pads hold only where it is missed (``4_wrap_repair``). The final stage, extraction and GDS follow as for the block.

The patch
---------

Every object is found by query: registers by their RTL names, ports by name, and the loads that feed the changed function by the registers and ports that each one reaches. A load that reaches only kept ends (the register's own hold path, the read-back, the core's copy of the bounds, a scan input) stays on its net. A buffer or inverter that feeds both kinds is looked through, and any other cell that feeds both stops the round. No fallback was needed: no register's cone was copied from the new synthesis.

.. list-table::
   :header-rows: 1

   * - function that differs
     - patch
     - cells
   * - WRAP, hclk domain
     - new scan flop ``u_ahb.axis_wrap`` on ``u_ahb.axis_step[0]``'s leaf, scan enable and chain (hclk chain 7), its D logic copied from that register's with data bit 31 for 24
     - 1 flop, 3 gates
   * - WRAP's copy in the core at START
     - new scan flop ``u_search.phase_wrap`` on ``u_search.measure``'s leaf, enable and chain (core_clk chain 3), its D logic copied from that register's with ``u_ahb.axis_wrap`` for ``u_ahb.command_measure``
     - 1 flop, 4 gates
   * - read-back of AXIS 0 bit 31, ID version 2
     - gates before the output buffers of ``hrdata[31]``, ``hrdata[5]`` and ``hrdata[4]``, decoding ``data_index``
     - 6 gates
   * - start check of axis 0
     - the check's loads of ``u_ahb.axis_min[0]`` to ``[5]`` forced to 0 and of ``axis_max`` to 63 with WRAP set
     - 12 gates
   * - phase bounds in the search
     - the comparators' loads of ``u_search.low_bound[0]`` to ``[5]`` forced to 0 and of ``high_bound`` to 63 with the core's WRAP set
     - 12 gates
   * - borrow and carry of the phase candidates, S = 32
     - ``minus[6]`` dropped and ``plus[6]`` forced at shift 5 on axis 0 with the core's WRAP set
     - 6 gates
   * - inverters of the two WRAP flops
     -
     - 2 gates

The RTL patch states the same function at the same points (``low_seen``, ``high_seen``, ``minus_seen``, ``plus_seen``), so the sign-off's equivalence compares every register's next state.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - change
     - result
   * - 1
     - first patch, no repair
     - 47 cells, 101 nets with changed pins, 0 router markers. Extracted: setup -96.21 ps at SS, TNS -3.905 ns, 66 failing endpoints, all from ``u_search.phase_wrap`` (SDFHx1 QN 164.7 ps into ten loads, its inverter 119.5 ps, the bound's OR2 79.0 ps). Sign-off (``--only frozen,equiv,rtl,structure,crossings,slack``): equiv and rtl failed on 14 registers (``low_bound[0..5]``, ``high_bound[0..5]``, ``minus[6]``, ``plus[6]``), whose own hold paths had been gated, because the netlist's escaped brackets kept the register's own name from matching the kept pattern; frozen failed on the two added flops as clock-tree sinks
   * - 2
     - names compared without escapes, repair stage, hold margin 8 ps
     - 606 hold buffers on the block's own ends, which met hold at +5.4 ps in the router's timer; stopped
   * - 3
     - hold margin 3 ps
     - setup +24.79 ps, hold +7.10 ps; the router's timer still padded 100 narrow ends with 65 buffers
   * - 4
     - hold padded only where missed
     - setup +24.80 ps, hold +5.18 ps, 0 repair buffers. Sign-off: equiv, rtl, frozen, structure and crossings pass; frozen figures 47 cells added, 0 removed, 0 resized, 0 moved, 119 nets rerouted. Project checks: scan chain 3 broke after ``u_search.low_bound[1]``, whose scan link passes a hold buffer that the load search took for a changed load
   * - 5
     - a scan input is always a kept end
     - the layout of record, below

The layout of record
--------------------

Round 5 took 13.8 minutes with eight threads from the block's routed database: the patch stage under a minute, the extraction of the patched layout about 5 minutes, the repair stage 2, and the final stage with its extraction and GDS 6. The repair resized three of the patch's own cells (``u_search.phase_wrap`` to SDFHx2 in LVT, ``eco_wrap_11`` to INVx2, ``eco_wrap_42`` to AND4x1 in LVT) and touched no cell of the block, and the router left 0 markers in both stages. The final stage's extraction gave setup +24.80 ps at SS and hold +5.18 ps at FF in the router's timer.

``make ECO=1 project-checks`` on it::

    chain  clock     length inversions  result
        3  core_clk    2072       2072  PASS
        7  hclk         442        442  PASS
    13403 scan flops, 13403 on chains
    scan shift passed on build/asv_top_eco1/layout/5_final.v
    clock report: 0 misses
    hold buffers 1678, area 130.1 um2 (1.01% of standard-cell area, limit 6%)
    scan chains              8 complete of 8, lengths 2071 2071 2071 2072 2071 2066 539 442 ok
    pin table                697 placed, 697 listed, 0 missing 0 extra 0 moved 0 layer 0 order  ok
    floorplan: 23 figures met, 0 missed
    VDD: worst drop 13.60 mV, 1.94% of 0.7 V over 191640 pins, limit 3% ok
    VSS: worst drop 16.33 mV, 2.33% of 0.7 V over 191640 pins, limit 3% ok
    x check passed

The clock report of release 1.2's routed DEF was made again with the same script in the same session, so the two columns compare like with like (func mode, SS, mean of early and late arrival, in ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO
   * - core_clk, mean of the unscheduled sinks (to the DSP owner)
     - 316.7
     - 316.7
   * - cap_clk, mean of the unscheduled sinks (to the DSP owner)
     - 215.2
     - 215.2
   * - hclk, mean of the unscheduled sinks
     - 121.1
     - 122.0
   * - core_clk insertion, latest late arrival with the derate
     - 345.1
     - 345.1
   * - skew of the unscheduled sinks, core_clk, cap_clk, hclk
     - 12.2, 16.5, 4.8
     - 12.2, 16.5, 5.0
   * - capture read, achieved for planned (error)
     - 243.1 for 236.7 (+6.3)
     - 243.1 for 236.7 (+6.3)
   * - capture write, achieved for planned (error)
     - 145.3 for 135.2 (+10.2)
     - 145.3 for 135.2 (+10.2)
   * - trial log, achieved for planned (error)
     - 255.6 for 256.7 (-1.1)
     - 256.0 for 256.7 (-0.8)

The trial-log leaf moved by 0.4 ps where the router rewired beside it, and hclk's mean by 0.9 ps with the added flop on its leaf. Every scheduled group stays within 15 ps of its plan at SS, and the mean insertion delays given to the DSP owner are unchanged.

What was not done: no attempt was made at a metal-only change, since the block carries no spare cells. The patch was not tried at the 1.5 GHz grade, which keeps release 1.2's function.
