=============================
logbook-jbd integration notes
=============================

The SoC carries four instances of logbook-jbd, one for each colorant plane.
Each instance has its own page-memory port to the fabric router, its own code
stream from the input DMA, a register port on the 250 MHz control bus and two
level interrupts. This document gives what the SoC, its firmware and its test
team must provide or do. The ports and registers are specified in
*logbook-jbd interface*.

Page-memory fabric
==================

The fabric router sits across the die beside the DRAM controller, and the block
leaves 720 ps of each 1.111 ns cycle to the fabric on every ``pm_`` input and
output. The fabric must meet these rules:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Value
   * - latency from accepting a read request to offering its data, counting
       only cycles in which pm_rdata_ready is high
     - at most 200 clk_core cycles
   * - read data order
     - request order
   * - a read and a write of one word
     - applied in the order in which the port accepted them
   * - outstanding reads that the block can have
     - 16
   * - a valid dropped without a transfer when the block's core is reset
     - tolerated, as no transfer took place

The latency rule protects the block after a core reset. A reset can fall with
16 reads outstanding while the fabric is not reset. During the reset
pm_rdata_ready is low, and by the rule each of those reads has offered its data
within 200 cycles of the release. The block discards read data for 256 cycles
after the release and issues no read in that time. No stale beat can therefore
be paired with a new request, and 56 cycles are to spare. A fabric that cannot
meet the 200 cycles must reset its side of the port together with the block.

The read latency also sets the speed of text regions. The compositor's cache
write-backs are page read-modify-writes, and the block keeps 8 of them in
flight, so a text region reaches one segment a cycle only at low latency.
*logbook-jbd specification*, Text-region rate, gives the rate against
latency.

Code-stream input
=================

The input DMA sends each region's data as one packet with cs_tlast on its last
beat, in the order of the STARTs that firmware issues. Only the last beat may
have bytes without data, and those must be the high bytes. A full-width line
has 16,000 core cycles. The cycles that the block itself takes, the part left
for gaps in the stream, and the content for which the limit is not guaranteed
are given in *logbook-jbd specification*, Line cycles. Longer gaps slow the
region but do not corrupt it.

Power
=====

The block takes its supplies on M9 pins and meets the static IR-drop limit of
2% on its own rails, measured from those pins. The drop of the SoC's grid up
to the pins adds to it, so the SoC's budget must allow for both.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Input
     - Requirement
   * - clk_core
     - 900 MHz, running whenever rst_core_n is low
   * - clk_reg
     - 250 MHz, asynchronous to clk_core, running whenever rst_reg_n is low
   * - rst_core_n, rst_reg_n
     - asynchronous, active low, each held low for at least 4 cycles of its
       own clock. They may be applied in any order and each alone.
   * - test_mode, scan_en, scan_in
     - 0 in functional use

The block has three timing modes, each with its own constraints in the
hand-off:

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mode
     - Clocks
     - Pins
   * - func
     - clk_core 1.111 ns, clk_reg 4.0 ns
     - test_mode and scan_en low
   * - shift
     - both 10 ns from one scan clock, in phase
     - test_mode and scan_en high
   * - bist
     - clk_core 1.111 ns, clk_reg 4.0 ns
     - test_mode and scan_en low, BIST started by a register write

Firmware sequence
=================

After power-on, do the following once:

#. Release both resets, in either order.
#. Run BIST if the power-on self-test needs it. Write CONTROL with 0x4
   (BIST_START), poll BIST_STATUS until bit 1 (done) is set, which takes
   about 23 µs, and check that BIST_FAIL reads 0.
#. Load the Huffman tables through the TABLE window and write CONTROL with
   0x8 (DICTIONARY_CLEAR). Both are needed after every BIST run as well,
   because BIST overwrites every macro.
#. Write IRQ_ENABLE with 0x3.

For each region, do the following:

#. Parse the segment header and write REGION_CONTROL and the registers that
   the region type reads.
#. Queue the region's data on the input DMA as one packet.
#. Write CONTROL with 0x1 (START).
#. Wait for irq_done or irq_error, read STATUS for the error code, and write
   IRQ_STATUS with 0x3.

A region refused at START (codes 0x01 to 0x0A) leaves its packet at the port.
Write CONTROL with 0x2 (STREAM_FLUSH) to remove it, and decode that region
another way.

After a core reset, every register is at its reset value and the dictionary
store and directory are empty. A register write that was in flight when the
reset began is applied after it, and a START in flight is then taken, so read
STATUS first. Do the following before the next START:

#. If the input DMA was not reset with the block and a region's packet was in
   flight, the rest of that packet is still queued. Write CONTROL with 0x2
   (STREAM_FLUSH) and poll STATUS until bit 3 clears. A flush drops
   everything through the next cs_tlast beat, so it must not be issued when
   no packet was interrupted.
#. Write IRQ_ENABLE again. The table memory keeps its contents through a core
   reset, so reload the Huffman tables only if the reset may have cut a table
   load short.
#. Decode again the dictionaries that the next text regions use, and redo the
   region that the reset interrupted, whose page area is damaged.

After a reset of the register domain alone, decoding has gone on. Repeat any
access that got no reg_ack, but read STATUS before you repeat a START, because
the lost one may have been taken.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - chains
     - 12, from scan_in[i] to scan_out[i]
   * - cells
     - mux-D scan flops (SDFH), lockup latches where a chain changes clock
       domain
   * - chain length
     - the scan flop count divided by 12, within 2%, given in the chain
       description
   * - shift
     - 100 MHz on clk_core and clk_reg in phase, scan_en and test_mode high
   * - capture
     - scan_en low and test_mode high
   * - reset synchronizers
     - not in the chains and bypassed by test_mode, which lets rst_core_n and
       rst_reg_n drive the resets directly
   * - clock gates
     - held open by test_mode
   * - macros
     - not in the chains, and their read data is undefined in capture, so the
       flops that it reaches must be masked

Memory BIST
===========

BIST runs in functional mode at 900 MHz, started by a register write, and
tests all 24 macros in parallel with March C- (ten operations a word, solid
background). The run's length is given in *logbook-jbd specification*,
Memory BIST, and lies within the power-on budget of 45,000 core cycles. While
it runs, START and a second BIST_START are ignored and the table window is
refused. BIST_START is also ignored while a region is busy or test_mode is
high. When BIST_STATUS shows done, BIST_FAIL gives a fail flag for each macro
in the order that *logbook-jbd interface*, Register map, lists, and
BIST_CYCLES gives the run's length. A core reset aborts the
run and clears the flags.

Hand-off views
==============

The Makefile builds every view from a clean checkout. Figures that rest on the
typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the block's layout
   * - LEF
     - abstract with pins and blockages, power pins on M9
   * - Liberty
     - timing model of the block at the sign-off corners
   * - netlist
     - the scan- and BIST-inserted Verilog netlist
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints for func, shift and bist
   * - chain description
     - the 12 chains in shift order, with their lockup latches
   * - BIST description
     - algorithm, start and status registers, macro order of the flags
