006: port buffers, trees without regions
========================================

Run 005's layout failed the electrical check on 60 unbuffered AHB ports, so placement now runs ``buffer_ports``. The layout that followed routed clean, but its hclk skew rose from 27.8 to 68.4 ps after routing (88.7 ps after the tree), and the clock report named the cause: 55 AHB registers at 196 ps against a mean of 148 ps. Their leaf buffer stood at the top of the replica leg::

    u_ahb.record_count\[5\]$_DFFE_PP_ at 250290 20520
      clkbuf_leaf_11_hclk   BUFx8_ASAP7_75t_L   at 252.3 85.3 drives 19 loads x 247.4-252.4 y 18.9-24.3
      clkbuf_2_1__f_hclk    BUFx6f_ASAP7_75t_L  at 185.3 19.4 drives  7 loads x 185.2-252.3 y  4.6-85.3

The tree builder puts its buffers legally, and the placer keeps every cell of no group out of the placement regions, so the leaves stood in the spine and the channels. Adding each buffer to the region it lay in afterwards joined only two of them. The regions serve global placement alone, so they are now removed before the tree. After the tree, skew was 8.1 ps on core_clk and 1.9 ps on hclk, against 58.4 and 83.0 ps.

The faster tree lowered the core_clk mean to 250 ps, and the read group's own buffer chain could no longer reach 80 ps ahead of it: a trunk, hub and pair buffers arrived 22 ps late, a trunk and row buffers 54 ps late with 59 ps of spread, a trunk and pair buffers 48 ps late. The read pins now stay on the tree with a latency of -80 ps that the builder makes as skew, which met the offset within 6 ps after the tree. The registers' latency rose to about 305 ps, within the 380 ps limit.

Routed figures, by scripts/clock_report.py at SS (func mode; shift gives the same) and the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - run 005 layout
     - port buffers, regions kept
     - this run
   * - core_clk insertion
     - 277.8 ps
     - 286.1 ps
     - 310.9 ps
   * - core_clk skew
     - 48.5 ps
     - 47.6 ps
     - 12.6 ps
   * - hclk skew
     - 27.8 ps
     - 68.4 ps
     - 4.4 ps
   * - cap_clk skew
     - 10.6 ps
     - 10.6 ps
     - 11.8 ps
   * - schedule errors (read, write, trial log)
     - +8.9, +11.1, -4.8 ps
     - -2.1, +6.4, -2.3 ps
     - +8.5, +11.4, -2.0 ps
   * - setup and hold, flow's extraction
     - +16.9, +1.3 ps
     - +23.4, +6.9 ps
     - +15.8, +4.9 ps
   * - router markers
     - 0
     - 0
     - 0

The whole sign-off of this layout (commit a7d5a83) passed 27 checks and failed the ir check alone (VDD 5.61%, VSS 5.63%), with setup +20.0 ps (func, SS) and hold +5.7 ps (func, FF).
