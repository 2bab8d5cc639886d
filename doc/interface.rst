Interface
=========

This is what the block shows at its ports and registers. The function behind it is described in the specification (:doc:`spec`).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - use
   * - core_clk
     - in
     -
     - core clock, 1.35 GHz (740.7 ps)
   * - core_rst_n
     - in
     - async
     - core reset, active low, synchronized on both edges
   * - cap_clk
     - in
     -
     - recovered lane clock, 875 MHz (1,142.8 ps), asynchronous to the others
   * - cap_rst_n
     - in
     - async
     - capture reset, active low, synchronized on both edges
   * - cap_data[511:0]
     - in
     - cap_clk
     - 64 samples a cycle, sample k on bits 8k+7 to 8k, k = 0 first in time, two's complement
   * - cap_phase[5:0]
     - in
     - cap_clk
     - sampling-offset tag of the samples on cap_data
   * - cap_valid
     - in
     - cap_clk
     - cap_data and cap_phase hold a beat
   * - coef_data[63:0]
     - out
     - core_clk
     - settings word or phase request, see below
   * - coef_valid
     - out
     - core_clk
     - coef_data holds a word
   * - coef_ready
     - in
     - core_clk
     - the DSP takes the word in a cycle with coef_valid and coef_ready both high
   * - hclk
     - in
     -
     - AHB clock, 400 MHz (2,500 ps)
   * - hresetn
     - in
     - hclk
     - AHB reset, active low, released in step with hclk
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     - hclk
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     - hclk
     - AHB-Lite slave outputs
   * - scan_en, scan_mode
     - in
     - static
     - scan shift enable and scan mode, 0 in functional use
   * - scan_in[7:0]
     - in
     - chain
     - scan chain inputs
   * - scan_out[7:0]
     - out
     - chain
     - scan chain outputs, 0 until the chains are stitched

Settings port
-------------

The port follows the usual valid/ready rule. Once coef_valid is high, it and coef_data hold until a cycle in which coef_ready is high, also across a search abort and a settings timeout. Only a core reset drops coef_valid. Bits 63 and 62 give the word type.

.. list-table::
   :header-rows: 1

   * - coef_data[63:62]
     - type
     - contents
   * - 01
     - setting
     - bits 35:0 hold the winning setting in the setting format, bits 61:36 are 0
   * - 10
     - phase request
     - bits 5:0 hold the phase that the PHY must capture next, bits 61:6 are 0

Codes 00 and 11 are never sent. The DSP forwards a phase request to the PHY, which then tags its beats with that phase. A search sends one phase request for every capture it takes, and arms the capture only after the request has been taken. A search that ends normally sends one setting word as its last word. A measure sends phase requests only.

Setting format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 5:0
     - phase p
     - 0 to 63, unsigned
   * - 11:6
     - c0
     - -32 to 31
   * - 17:12
     - c1
     - -32 to 31
   * - 23:18
     - c2
     - -32 to 31
   * - 29:24
     - c3
     - -32 to 31
   * - 35:30
     - h1
     - -32 to 31

Trial record
------------

Every costed candidate leaves one 128-bit record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - setting, in the setting format
   * - 63:36
     - cost, 28 bits, saturating
   * - 79:64
     - tail sum of level 0 (-3A), bins 0 and 7, saturating at 65,535
   * - 95:80
     - tail sum of level 1 (-A)
   * - 111:96
     - tail sum of level 2 (+A)
   * - 127:112
     - tail sum of level 3 (+3A)

The k-th record written after a START or MEASURE (k from 0) goes to slot k mod 512, so the log keeps the latest 512 records. LOG_COUNT gives k for the next record.

AHB-Lite slave
--------------

A transfer is taken in a cycle with hsel, hready and htrans[1] high. IDLE and BUSY transfers get a zero-wait OKAY. Writes take hwdata in the data phase. A byte or halfword write changes only its own byte lanes, and a read of any size returns the whole aligned word. An ERROR response takes two cycles, the first with hreadyout low, as AHB-Lite requires. A transfer gets ERROR, and changes nothing, when:

- hsize is over 2, or the address is not aligned to the size,
- the address is not in the register map,
- it writes a read-only register or the trial-log window,
- it writes a configuration register while STATUS.BUSY is 1,
- it writes CTRL with START or MEASURE set and STATUS.BUSY is 1, STATUS.CORE_IDLE is 0, the end of the previous run has not yet been seen, STATUS.CORE_RESET is 1, both START and MEASURE are set, or an axis has min above max or its start outside min to max (the phase axis only while WRAP is clear),
- it reads the trial-log window while STATUS.CORE_RESET is 1, or the core reset asserts while the read waits.

A CTRL write that passes the size, alignment and address checks takes one wait state, in which the slave decides on its data. If it is then refused, the two ERROR cycles follow the wait state. BUSY reads 1 to every transfer after the OKAY of an accepted START or MEASURE. A read of the trial-log window waits (hreadyout low) until the core returns the word, for at most 9 wait states, also right behind another trial-log read or during a pass's record writes. A trial-log read while CORE_RESET is 1 ends with ERROR after one wait state. Every other transfer is zero-wait.

Only byte lane 0 of CTRL holds commands, so a CTRL write without it does nothing and gets OKAY. START or MEASURE with ABORT also set starts and ignores ABORT when not busy, and is refused, without the abort, when busy. The step exponent of an AXIS register is stored and read back as written.

Registers
---------

Addresses are byte offsets. Taps, bounds and starts are 6-bit two's complement except the phase fields, which are unsigned.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 48 18

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - 31:16 0x4153, 15:8 0x56, 7:4 version (1 in release 1.2, 2 in release 1.3), 3:0 REPLICAS
     - 0x4153561R, 0x4153562R
   * - 0x004
     - CTRL
     - WO
     - 0 START, 1 MEASURE, 2 ABORT; reads 0
     - 0
   * - 0x008
     - STATUS
     - RO
     - 0 BUSY, 1 CORE_IDLE (the core is out of reset, waits for a start and runs no pass), 2 CORE_RESET, 3 CAP_RESET, 7:4 RESULT
     - 0x0
   * - 0x00C
     - RESULT_SETTING
     - RO
     - setting bits 31:0 of the last search or measure
     - 0
   * - 0x010
     - RESULT_PHASE_H1
     - RO
     - 3:0 setting bits 35:32
     - 0
   * - 0x014
     - RESULT_COST
     - RO
     - 27:0 cost of that setting
     - 0
   * - 0x018
     - LOG_COUNT
     - RO
     - records written since the last START or MEASURE
     - 0
   * - 0x01C
     - PASS_CYCLES
     - RO
     - 15:0 cycles of the last pass from its first replay address to its last histogram update, both counted; 23:16 fill, the cycles from its last replay address to its last histogram update
     - 0
   * - 0x020
     - LEVEL
     - RW
     - 12:0 A, 19:16 B (bin width 2^B)
     - A 512, B 6
   * - 0x024
     - OCCUPANCY
     - RW
     - 7:0 least share of a level, in 1/256 of the counted symbols
     - 32
   * - 0x028
     - SWEEP
     - RW
     - 3:0 most tap sweeps (0 counts as 1), 14:8 measure captures less one
     - 2, 0
   * - 0x02C
     - TIMEOUT
     - RW
     - 15:0 wait limit in units of 16 core cycles, 0 for none
     - 0x1000
   * - 0x030
     - WEIGHT_LOW
     - RW
     - byte i holds weight i, i = 0 to 3
     - 0x01010101
   * - 0x034
     - WEIGHT_HIGH
     - RW
     - byte i holds weight 4 + i
     - 0x01010101
   * - 0x040 + 4a
     - AXIS a
     - RW
     - 5:0 min, 13:8 max, 21:16 start, 26:24 step exponent (over 5 counts as 5), 31 WRAP (AXIS 0 in release 1.3)
     - see below
   * - 0x2000 to 0x3FFF
     - LOG
     - RO
     - word w (bits 32w+31 to 32w) of slot s at 0x2000 + 16s + 4w
     - unknown

Axis a is 0 for the phase, 1 to 4 for c0 to c3 and 5 for h1. The phase axis resets to min 0, max 63, start 32, step exponent 4 and WRAP 0. The tap axes reset to min -32, max 31, start 0, step exponent 3. Weights 2v and 2v+1 apply to bins 0 and 7 of level v. Configuration registers are LEVEL, OCCUPANCY, SWEEP, TIMEOUT, WEIGHT_LOW, WEIGHT_HIGH and the AXIS registers. Bits outside a register's fields read 0 and ignore writes.

WRAP exists in the phase-wrap ECO and in revision B, which carries its function, on AXIS 0, and makes the phase axis circular (:doc:`spec`, section Phase wrap). It is held in byte lane 3 with the step exponent. Release 1.2 and the 1.5 GHz grade have no WRAP.

STATUS.RESULT gives how the last search or measure ended.

.. list-table::
   :header-rows: 1

   * - RESULT
     - meaning
   * - 0
     - none since hresetn
   * - 1
     - done
   * - 2
     - capture timeout: no capture done within TIMEOUT
   * - 3
     - settings timeout: a word on the settings port not taken within TIMEOUT
   * - 4
     - aborted by CTRL.ABORT
   * - 5
     - aborted by a capture reset
   * - 6
     - aborted by a core reset

RESULT, RESULT_SETTING, RESULT_PHASE_H1, RESULT_COST, LOG_COUNT and PASS_CYCLES take their new values in the same hclk cycle in which BUSY falls, except after a core reset, when only RESULT changes. A search that does not end with RESULT 1 leaves the result registers at the best setting and cost that it had found.

Commands
--------

Writing CTRL.START starts a search, and CTRL.MEASURE starts a measure. Either sets BUSY in the same cycle. The core copies the configuration and starts, and BUSY falls when it has ended. CTRL.ABORT while BUSY ends the search within 64 core cycles of the abort reaching the core, with RESULT 4. ABORT while not busy does nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - START while BUSY
     - ERROR, the running search goes on
   * - configuration write while BUSY, WRAP included
     - ERROR, the copy that the core holds is unchanged
   * - START after hresetn alone while the core still ends the old search
     - ERROR until STATUS.CORE_IDLE is 1, so the old search's result never ends the new one
   * - trial-log read while the search writes the log
     - the read returns the slot's contents from before or after a write of the same slot in that window; the order is free. Reads of other slots are unaffected
   * - phase request while coef_ready is low
     - the word waits, and the capture is not armed until it has been taken. Past TIMEOUT the search ends with RESULT 3 and the word stays valid
   * - a new search while a word of an ended search still waits
     - the new search's first word waits until the old one is taken, within the new search's TIMEOUT
   * - arm against a capture reset or core reset
     - the exchange ends with an abort, RESULT 5 or 6; after a core reset no capture is in use
   * - ABORT and the search's own end in the same window
     - RESULT is 1 or 4; the order is free

Resets
------

Each reset must be held low for at least 40 ns while all three clocks run. That covers the two-flop synchronizers into the slowest clock (hclk, 7.5 ns), the return of every four-phase handshake and the clearing of the replay pipeline, with a margin of two. All resets may assert and release in any order and at any time.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect of that reset alone
   * - core_rst_n
     - The core domain resets on one edge, two core cycles after the pin falls, and leaves reset two cycles after it rises. A running search or measure ends with RESULT 6. coef_valid falls. The capture in progress is cancelled and both banks are free. LOG_COUNT, the result registers and the configuration registers (WRAP included) keep their last values in the hclk domain, and the trial-log contents are kept. While STATUS.CORE_RESET is 1, START, MEASURE and trial-log reads get ERROR, and a trial-log read that waits ends with ERROR. CORE_RESET rises within 3 hclk cycles after core_rst_n falls and falls within 8 hclk cycles after it rises.
   * - cap_rst_n
     - The capture domain resets on one edge, two cap_clk cycles after the pin falls. A capture in progress is dropped. A search or measure that is running when the core sees the capture reset ends with RESULT 5, also when it is only replaying stored captures. cap_valid is ignored during the reset, and a capture can be armed again once STATUS.CAP_RESET is 0. CAP_RESET rises within 4 hclk cycles after cap_rst_n falls and falls within 4 hclk cycles after it rises, while cap_clk runs. START is taken while CAP_RESET is 1, and the search then ends with RESULT 5.
   * - hresetn
     - The hclk domain enters reset at the third hclk edge after hresetn falls and leaves it at the first edge after hresetn rises, so a transfer in the cycle after the release is taken. A low shorter than two hclk cycles may be ignored. hreadyout is high and hresp low during the reset. The configuration registers, WRAP included, return to their reset values, and STATUS.BUSY, RESULT, RESULT_SETTING, RESULT_PHASE_H1, RESULT_COST, LOG_COUNT and PASS_CYCLES to 0. CORE_IDLE, CORE_RESET and CAP_RESET always show the synchronized levels. The core sees the reset and ends a running search or measure without a settings word. STATUS.CORE_IDLE is 0 until it has done so, and START and MEASURE get ERROR until then.
