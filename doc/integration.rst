=============================
logbook-jbd integration notes
=============================

The SoC carries four instances of logbook-jbd, one for each colorant plane.
Each instance is a hard block with its own page-memory port to the fabric
router, its own code stream from the input DMA, a register port on the
250 MHz control bus and two level interrupts. These notes give what the SoC,
its firmware and its floorplan must provide. The ports and registers are
specified in *logbook-jbd interface*, and scan and memory BIST in
*logbook-jbd test guide*.

Figures measured on a layout name their run. Run r29 is the layout that is
handed off: the views in views/ are written from its final database, and the
whole sign-off of commit d1d6fe7 on it gave SIGNOFF PASS. The paths that
touch the SRAM macros rest on their typical-only timing views, so figures
that depend on them are estimates.

Outline and pins
================

The block is a rectangle 311.478 um wide and 372.974 um high
(116,172 um\ :sup:`2`, aspect 1.197). This is the outline that 53% starting
utilization gives with the synthesis that keeps every register's name, and it
is fixed.

Pins are placed by the flow within a region of their edge, in an order that
follows the placement. The spans below are those of run r29, the abstract in
views/jbd_top.lef, and a later layout can move pins within their regions.
Coordinates are from the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 8 20 18

   * - Edge
     - Signals
     - Pins
     - Layer
     - Region
     - Span in run r29
   * - north
     - page-memory port (``pm_*``)
     - 318
     - M5
     - whole edge
     - x = 78.5 to 190.8 um
   * - west
     - code stream (``cs_*``)
     - 75
     - M4
     - upper 45% of the edge
     - y = 205.1 to 212.2 um
   * - south
     - register port (``reg_*``), irq_done, irq_error, clk_reg, rst_reg_n
     - 83
     - M5
     - western 45% of the edge
     - x = 130.4 to 140.0 um
   * - east
     - clk_core
     - 1
     - M4
     - whole edge
     - y = 4.1 um
   * - east
     - scan_in[11:0], scan_en
     - 13
     - M4
     - whole edge
     - y = 0.8 to 8.3 um
   * - east
     - scan_out[11:0]
     - 12
     - M4
     - whole edge
     - y = 111.6 to 128.0 um
   * - east
     - test_mode, rst_core_n
     - 2
     - M4
     - whole edge
     - y = 194.8 to 194.9 um

Abstract
--------

The abstract is views/jbd_top.lef. ``make handoff`` writes it from run r29's
final database with OpenROAD (``write_abstract_lef -bloat_occupied_layers``)
and adds the M8 straps to the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Content
   * - signal pins
     - 504, each 0.024 um wide and 0.084 um deep at the edge, on M4 (west and
       east) and M5 (north and south)
   * - supply pins
     - VDD as 47 and VSS as 48 vertical straps on M9, 0.5 um wide,
       alternating from x = 2.8 um (VSS) to 307.9 um, each net every
       6.48 um, from y = 2.1 um to 370.8 um. The horizontal M8 straps,
       0.08 um wide with each net every 11.34 um and broken at the macros,
       are pin shapes of the same nets (155 shapes of VDD and 156 of VSS)
   * - obstructions
     - the whole block on M1 to M9 and on the six threshold-voltage implant
       layers
   * - routing inside
     - signals on M2 to M7, the supply mesh on M8 and M9

The SoC routes nothing across the block. It connects its supplies to the M9
straps and its signals to the pins at the edges.

Power
=====

The block has one supply pair, VDD and VSS, and no power domains. The SoC's
grid connects to the M9 straps. Inside the block a mesh of M8 straps
(0.08 um wide, each net every 11.34 um) and the M9 straps feeds the M1 and M2
cell rails and the macros' M4 pins through via stacks, and M3 to M7 carry no
supply.

The block's static IR drop is held to 2% on each rail at SS (0.63 V, so 12.6
mV), measured from its M9 pins with ideal supplies there. The drops of the
levels add, so a rail that the SoC holds to 2% from its own supplies to the
cells leaves its grid only what the block does not use:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block (run r29, SS)
     - Block's share
     - Left for the SoC's grid
   * - VDD
     - 4.45 mV (0.71% of 0.63 V)
     - 2% (12.6 mV)
     - 8.2 mV (1.29%)
   * - VSS
     - 7.33 mV (1.16% of 0.63 V)
     - 2% (12.6 mV)
     - 5.3 mV (0.84%)

The sign-off's ir check computed the drop at SS (0.63 V supply, the corner
of the specification's limits) on run r29's final database, for the power
of the testbench's workload, 133 mW at SS, with each 2048x39 macro at 3 mW
and each other macro at 1.5 mW (the whole sign-off of commit d1d6fe7;
static, with ideal supplies on the M9 pins: 47 shapes of VDD and 48 of
VSS). The macros' power is only what their views and those figures
state, so the drop is an estimate. The supply stacks have at most two cuts
a level. Four instances take about 532 mW on that workload at SS (run r29).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 50

   * - Clock
     - Edge
     - Frequency
     - Requirement
   * - clk_core
     - east
     - 900 MHz (1.111 ns)
     - It must run whenever rst_core_n or rst_reg_n is low. The block's
       constraints assume 33 ps of setup and 8 ps of hold uncertainty.
   * - clk_reg
     - south
     - 250 MHz (4.0 ns), asynchronous to clk_core
     - It must run whenever rst_reg_n is low. The block's constraints assume
       120 ps of uncertainty.

clk_core has one tree. The macro clock pins are joined to it, so that a macro
and the registers around it share insertion delay, and each large unit's clock
gate sits at the root of its subtree. clk_reg has a small tree of its own in
the south-west corner. The latencies from the clock pin to the registers'
clock pins are these:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Least, mean, most (ps)
   * - clk_core
     - SS
     - 413.6, 478.5, 599.9
   * - clk_core
     - TT
     - 313.0, 369.9, 477.9
   * - clk_core
     - FF
     - 258.8, 311.4, 413.7
   * - clk_reg
     - SS
     - 114.9, 117.6, 121.3
   * - clk_reg
     - TT
     - 86.7, 88.9, 91.8
   * - clk_reg
     - FF
     - 71.7, 73.7, 76.5

The figures come from the clock report (``make clock-report``, part of
``make signoff``) on run r29's extracted SPEF of each corner, one corner a
session, over 15,527 clk_core and 91 clk_reg register clock pins. The
macros' clock pins average 496.2 ps at SS, 388.1 ps at TT and 330.0 ps at
FF.

The port budgets below count from the mean clock arrival at the block's
clk_core registers, which is 444.2 ps after the clk_core pin at SS, 344.2 ps
at TT and 290.3 ps at FF (run r29, the sign-off's reference registers). The
720 ps are counted from that point, so you must balance the clock of the
fabric's port registers to it. In run r29 the 395 clk_core port registers
lie within the allowance of 55.6 ps (5% of the period) of that mean at every
corner (the sign-off's clocks check; the final ECO read 23.5 ps at FF at
most).

Register clock crossing
-----------------------

clk_reg and clk_core need no relation in frequency or phase. The register port
and the interrupts are on clk_reg. A register access crosses to clk_core as a
four-phase handshake, whose address and data stay stable while the request is
high, and the interrupt levels return through two-flop synchronizers. Every
crossing is bounded at one core period (1.111 ns) in the block's constraints.
With the core out of reset, reg_ack comes at the fifth to seventh clk_reg edge
after the first edge at which reg_req is high, depending on the phase of the
two clocks and on the access (*logbook-jbd interface*, Register protocol).
Your SoC timing must treat the two clocks as asynchronous at the block's pins.

Resets
======

Both reset inputs are asynchronous and active low. Each passes a three-flop
synchronizer on its own clock, so its domain enters reset on the third or
fourth clock edge after the input falls and leaves it on the third or fourth
edge after it rises. rst_reg_n also passes one on clk_core, which clears the
register bridge's mark of a write waiting to be applied again. Hold each input
low for at least 4 cycles of its clock with the clock running, and keep
clk_core running while rst_reg_n is low as well. The two resets may be applied
in any order and each alone.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it does alone
     - What the ports show
   * - rst_core_n
     - returns every core register to its reset value, aborts a running
       region or BIST run, empties the stream FIFO, the strip cache, the
       dictionary store and the directory, and loses page writes not yet
       accepted. Macro contents are kept but are not relied on.
     - cs_tready, pm_rreq_valid, pm_wr_valid and pm_rdata_ready are 0 from
       the second or third edge, no later than the logic's reset. A register
       access that the core answered before the reset can still complete with
       reg_ack up to 3 clk_core plus 3 clk_reg cycles after rst_core_n falls
       (15.4 ns at 900 and 250 MHz), a read with the value from before the
       reset. Any other access waits without reg_ack and completes after the
       reset. The interrupts fall.
   * - rst_reg_n
     - returns the clk_reg half of the register bridge to idle, and through
       its own synchronizer on clk_core clears the bridge's mark of a write
       waiting to be applied again. Decoding, BIST and the core registers go
       on unchanged.
     - reg_ack and the interrupts are 0. A request is not taken, and one in
       progress is carried out at most once.

With test_mode high both synchronizers are bypassed and the reset inputs drive
their domain's reset directly, as *logbook-jbd test guide* describes.

Page-memory fabric
==================

The fabric router sits across the die beside the DRAM controller. The block
leaves 720 ps of each 1.111 ns cycle to the fabric on every ``pm_`` input and
output, which leaves 1,111 - 720 - 33 = 358 ps inside the block. Each ``pm_``
input goes straight into a flop, and each ``pm_`` output comes straight from
one, except that a valid or ready output passes one AND gate with the port
reset. The fabric must meet these rules:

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
   * - reads that the block can have outstanding
     - 16
   * - a valid dropped without a transfer when the block's core is reset
     - tolerated, as no transfer took place

The latency rule protects the block after a core reset. A reset can fall with
16 reads outstanding while the fabric is not reset. After the release the
block accepts and discards read data for a drain window of 256 cycles, and
issues its first read 257 cycles after the reset ends. By the rule every read
made before the reset has returned within 200 cycles of the release, so no
stale beat can be paired with a new request, and 56 cycles are to spare. A
fabric that cannot meet the 200 cycles must reset its side of the port
together with the block.

Code stream
===========

The input DMA sends each region's data as one AXI4-Stream packet with
cs_tlast on its last beat, in the order of the STARTs that firmware issues.
Only the last beat may have bytes without data, and those must be the high
bytes. The budget is 500 ps outside the block on each ``cs_`` input and output.
The block can take up to 8 beats of the next packet before its START. Gaps in
the stream slow a region but do not corrupt it.

Register port and interrupts
============================

The register port is a request and acknowledge interface on clk_reg with a
12-bit byte address, so each instance takes a 4 KB window of the control bus.
The budget is 2.0 ns outside the block on each ``reg_`` input and output and on
the interrupts. irq_done and irq_error are levels on clk_reg, high while their
IRQ_STATUS and IRQ_ENABLE bits are both set.

Four instances
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - For four instances
   * - clk_core, clk_reg
     - may be shared, and each instance has its own trees
   * - rst_core_n, rst_reg_n
     - may be shared or driven per instance
   * - page-memory ports
     - four ports to the fabric router, each under the rules above
   * - code streams
     - four input DMA channels
   * - register windows
     - four windows of 4 KB
   * - interrupts
     - eight level interrupts
   * - scan
     - 48 chains, 12 for each instance
   * - memory BIST
     - started in each instance by its own register write, and all four can run
       at once
   * - power
     - 532 mW on the workload at SS (run r29)

Firmware sequence
=================

After power-on, do the following once:

#. Release both resets, in either order.
#. Run BIST if the power-on self-test needs it, as *logbook-jbd test guide*,
   Memory BIST, describes. It takes about 23 us.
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

A region refused at START (codes 0x01 to 0x0B) leaves its packet at the port.
Write CONTROL with 0x2 (STREAM_FLUSH) to remove it, and decode that region
another way.

After a core reset, every register is at its reset value and the dictionary
store and directory are empty. Which register writes near the fall of
rst_core_n are applied again after the reset, and which reads return the
value from before it, is given in *logbook-jbd interface*, Resets, by the time
of reg_ack's rise. A START applied again meets the reset registers and is
refused with 0x02, which sets IRQ_STATUS.error, so read STATUS first, and
write IRQ_STATUS with 0x3 before IRQ_ENABLE below. Do the following before
the next START:

#. If the input DMA was not reset with the block and was in the middle of any
   packet, the rest of that packet is still queued. It need not be the
   interrupted region's packet, because the stream FIFO can hold beats of the
   next one. Write CONTROL with 0x2 (STREAM_FLUSH) once and poll STATUS until
   bit 3 clears. A flush drops everything through the next cs_tlast beat, so
   it must not be issued when the DMA was between packets.
#. Write IRQ_STATUS with 0x3, then IRQ_ENABLE again. The table memory keeps
   its contents through a core reset, so reload the Huffman tables only if
   the reset may have cut a table load short.
#. Decode again the dictionaries that the next text regions use, and redo the
   region that the reset interrupted, whose page area is damaged. Queue its
   packet again, and every later packet that the DMA had begun to send,
   because the reset emptied the stream FIFO.

After a reset of the register domain alone, decoding has gone on. Repeat any
access that got no reg_ack, but read STATUS before you repeat a START, because
the lost one may have been taken.

Modes
=====

The block has three timing modes, each with its own constraints in the
hand-off. In functional use test_mode, scan_en and scan_in must be 0.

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
     - both 10 ns, in phase
     - test_mode and scan_en high
   * - bist
     - clk_core 1.111 ns, clk_reg 4.0 ns
     - test_mode and scan_en low, BIST started by a register write

Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Limit
     - Figure
     - Source
   * - line cycles
     - A full-width line must decode in 16,000 cycles. The workload's slowest
       line takes 14,436, which leaves 1,564 cycles for gaps in the stream.
       Content that keeps one context bank pair busy, for example any noisy
       row under a blank row with GBTEMPLATE 1, can miss it, and the stall
       bound allows up to about 28,800 cycles.
     - testbench workload in the sign-off of run r29, *logbook-jbd
       specification*, Stall bound
   * - text-region rate
     - One row segment (up to 64 pixels of one symbol row) a cycle is not
       reached at any page-read latency. At the ports, the lowest of 24 runs
       (two line layouts, 12 random glyph sets each) for glyphs 30 high
       arithmetic, 60 high arithmetic and 30 high SBHUFF 1 is 0.465, 0.672
       and 0.525 segments a cycle at 2 cycles of page-read latency, 0.433,
       0.455 and 0.459 at 20, and 0.081, 0.080 and 0.075 at 150 to 200.
       Other layouts may give less
     - `make text-rate` (record r30, RTL of commit 6cd0fd8), *logbook-jbd
       specification*, Text-region rate, which describes the layouts

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the block's layout
   * - LEF
     - the abstract described under `Abstract`_
   * - Liberty
     - timing model of the block at the sign-off corners
   * - netlist
     - the scan- and BIST-inserted Verilog netlist
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints for func, shift and bist
   * - scan description
     - the 12 chains in shift order with their lockup latches, from
       ``make describe``, explained in *logbook-jbd test guide*
   * - BIST description
     - register sequence, algorithm, cycles and the macro of each fail flag,
       from ``make describe``, explained in *logbook-jbd test guide*
