=========================
logbook-jbd specification
=========================

logbook-jbd decodes the region data of JBIG2 streams (ITU-T T.88) for one
colorant plane of the printer controller, and the SoC carries four instances.
Firmware parses the segment headers, loads the Huffman tables, writes the region
parameters through the register port and starts the region. The block reads
the region's data from the code stream, decodes it and combines the result
into the page bitmap in DRAM through the page-memory port. It is one flat ASAP7
block at 900 MHz with about 50,000 cells and 24 SRAM macros.

What you see at the ports and registers is specified in *logbook-jbd
interface*. What the SoC and its firmware must provide is in *logbook-jbd
integration notes*. Figures marked *planned* rest on logic that is still being
designed, and the table in section `Planned figures`_ lists them.

Supported segments
==================

A region with an unsupported setting is refused at START with the error code
given below, and no stream data is consumed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Segment
     - Decoded
     - Refused (error code)
   * - Generic region
     - arithmetic coding, GBTEMPLATE 0 to 3, AT pixels in rows y-5 to y,
       TPGDON
     - MMR (0x01), an AT pixel above row y-5, below row y, at or right of the
       pixel in row y, or more than 127 pixels to either side (0x02)
   * - Refinement region
     - GRTEMPLATE 0 and 1, TPGRON, reference read from the page, GRAT1 in
       refined rows y-1 to y, GRAT2 in reference rows y-1 to y+1
     - any other GRAT position, or one more than 127 pixels to either side
       (0x03)
   * - Symbol dictionary
     - SDHUFF 0 with SDREFAGG 0, bitmaps into the dictionary store
     - SDHUFF 1 (0x04), SDREFAGG 1 (0x05), overflow of the store (0x10)
   * - Text region
     - SBHUFF 0 and 1, all four REFCORNER values, SBCOMBOP OR, AND, XOR,
       XNOR and REPLACE
     - SBREFINE 1 (0x06), TRANSPOSED 1 (0x07), a combination that cannot be
       composed directly into the page (0x0A)

A text region is composed straight into the page, without a region bitmap of
its own. That gives the result of T.88, 6.4, only where the page operator and
SBCOMBOP can be applied one after the other. The block accepts these
combinations and refuses the rest:

.. list-table::
   :header-rows: 1

   * - Page operator
     - SBCOMBOP
     - SBDEFPIXEL
     - Composition
   * - REPLACE
     - any
     - any
     - the region is filled with SBDEFPIXEL, then the symbols are combined
   * - OR
     - OR
     - 0
     - symbols are ORed into the page
   * - XOR
     - XOR
     - 0
     - symbols are XORed into the page
   * - AND
     - AND
     - 1
     - symbols are ANDed into the page

The dictionary store holds 1,024 words of 128 pixels (131,072 pixels) and 256
directory entries. A symbol of width w and height h takes h words for each
started 128 pixels of w. A lowercase alphabet set in 10-point type at 1200 dpi
needs about 2,500 words. The capacity is therefore a limit on the streams that
the block accepts, and the printer's encoder must keep each text region's
dictionaries within it. A symbol that does not fit stops the dictionary with
error 0x10, and the entries decoded before it stay valid.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 50 12

   * - Module
     - Job
     - Cells (estimate)
   * - jbd_reg_bridge, jbd_csr
     - register capture on clk_reg, request and acknowledge crossing, core-side
       registers, interrupt status
     - 3,000
   * - jbd_stream_in
     - 64-bit input FIFO, byte feed for the MQ decoder, bit feed for the
       Huffman decoder, discard and flush
     - 2,500
   * - jbd_mq_decoder
     - one decision a cycle, T.88, Annex E
     - 3,000
   * - jbd_generic_context
     - templates 0 to 3, AT pixels, TPGDON, row windows from the line buffers
     - 5,000
   * - jbd_refine_context
     - templates 0 and 1, reference windows, TPGRON
     - 3,000
   * - jbd_context_store
     - twelve context banks, bank select, bypass, write-back buffer, clearing
     - 4,500
   * - jbd_integer_decoder
     - IADT, IAFS, IADS, IAIT, IADH, IADW, IAEX and IAID
     - 2,000
   * - jbd_huffman_decoder
     - table walk over the Huffman table memory
     - 3,000
   * - jbd_text_region
     - strips, S and T, instance positions for the compositor
     - 2,500
   * - jbd_symbol_store
     - symbol bitmaps and directory, the symbol-dictionary procedure
     - 1,500
   * - jbd_compositor
     - row-segment shift and combination operator, one segment of
       SEGMENT_WIDTH pixels a cycle, strip cache
     - 7,000 at 128
   * - jbd_line_buffers
     - six-buffer ring, roles per region type
     - 2,500
   * - jbd_page_engine
     - reference fetch, row write-out, read-modify-write with its hazard check,
       region fill, drain after reset
     - 5,500
   * - jbd_region_control
     - region start, parameter check, done and error
     - 1,500
   * - jbd_bist, jbd_bist_collar
     - March C- sequencer and one collar for each macro, hold padding included
     - 6,000

The estimates add up to 52,500 cells. SEGMENT_WIDTH in the package (64 to 128,
planned at 128) is set after the first synthesis to come nearest 50,000 cells.
SRAMs, clock gates and synchronizers sit behind the wrappers jbd_sram_*,
jbd_clock_gate, jbd_sync and jbd_reset_sync, and each large unit has its own
clock gate, whose enable is high during reset and whenever the unit can receive
a request.

Region flow
===========

START is taken only when the block is idle and BIST is not running.
jbd_region_control then checks the parameters and refuses the region with codes
0x01 to 0x0A before anything else happens. An accepted region clears its
contexts (all states to index 0 and MPS 0), waits for the stream input to be
idle, starts the stream at the next packet and runs INITDEC. Clearing writes
the words that the template uses, in all banks at once. It takes 2,048 cycles
for generic template 0, 256 for template 1, 32 for templates 2 and 3, 128 for
refinement and 60 for the integer contexts (planned). The contexts of a symbol
dictionary are cleared once and shared by all its bitmaps.

A generic or refinement region decodes its rows in raster order and hands them
to the page engine as 64-pixel segments, which are combined into the page with
the page operator. A symbol dictionary sends its bitmap rows to the symbol
store instead. A text region runs the integer decoder (SBHUFF 0) or the Huffman
decoder (SBHUFF 1) to get symbol IDs and positions, and the compositor merges
the symbol rows into the page. The region ends when its last page write has
been accepted. The rest of its packet is then discarded through its cs_tlast
beat, and the next region waits for that discard before it takes a byte. An
error raised while decoding aborts all units within a few cycles, reports the
code and discards the rest of the packet the same way.

Decision pipeline
=================

The MQ decoder resolves one decision a cycle. Because a decoded pixel is part
of the next pixel's context, the context-store read of pixel p starts three
cycles before its decision and resolves the last three pixels of the context
as late selects.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work for pixel p
   * - T-3
     - The word address and a bank pair are formed from pixels settled by
       then (the rows above and pixels up to p-4 of the current row), and pass
       through the collar multiplexers to the macro pins.
   * - T-2
     - Both banks of the pair are read, and their words cross to the decision
       stage and are registered there.
   * - T-1
     - Pixel p-3 selects the bank, pixel p-2 selects two of the four states in
       the word, write-back buffer and bypass corrections are applied, and the
       Qe values of both candidate states and of their updated states are looked
       up.
   * - T
     - The registered decision of p-1 selects the state, and the MQ decoder
       resolves the decision and updates the state.

Context mapping
---------------

The eight banks hold 8 × 2,048 words of four states, which is the 65,536
contexts of template 0. Context bits are numbered as in the SLTP constants of
T.88, 6.2.5.7. The late bits are the three lowest (the two lowest in template 2
unless A1 is at (-3,0)), and the early bits e0, e1 and so on are the bits above
them. A context's bank pair is (e10 XOR e0 XOR e5, e4 XOR e0 XOR e11), its
bank within the pair comes from p-3, its word address is e12, e11, e9 to e5
and e3 to e0, and its state within the word comes from p-2 and p-1. Each
context thus has one place. For template 0, e0 is p-4, e4 and e5 are (x,y-1)
and (x-1,y-1), and e10 and e11 are (x,y-2) and (x-1,y-2). A change of p-4
moves the read to another pair whatever the rows above hold, and a pair that
stays the same is what keeps write-backs from draining. This mapping is planned
and follows the RTL.

Refinement and integer contexts live in the four aux banks with sixteen 8-bit
states a word and use the same pipeline, with the aux banks as two pairs.
Refinement contexts take 8,192 states (512 words) and integer contexts 3,840
(seven procedures of 512 and IAID with up to 256, in 240 words), out of the
1,024 words of the four banks.

AT pixels
---------

An AT pixel above the current row, or at x-4 or further left in it, is an
early pixel like any fixed one. A current-row AT pixel at x-1, x-2 or x-3 takes
the late-select slot of that pixel, and no AT position in the current row
costs a cycle. In templates 0, 1 and 3, and at x-1 or x-2 in template 2, that
slot already holds a fixed pixel, which the AT bit then repeats. The same
holds for GRAT1 at (-1,0) in a refinement region.

A repeated bit is not known in T-3, and its address bit is therefore not taken
from the pixel. The address bit is kept and driven as the XOR of the AT bit and
the pixel it repeats, which is 0 for any pixel decision. For the SLTP decision
of TPGDON or TPGRON, whose context is a constant (T.88, 6.2.5.7 and 6.3.5.6),
the bit is the XOR of the constant's AT bit and its repeated-pixel bit. With
template 0, TPGDON and A1 at (-1,0), the SLTP context 0x9B25 therefore gets
its own state, apart from pixel context 0x9B35. Where the constant's two bits
are equal, the SLTP context equals a pixel context in T.88 as well and shares
its state correctly.

Bypass and write-back
---------------------

Only six of the eight banks are free in a cycle in which a pair is read. An
updated state therefore goes to a write-back buffer, whose entries hold whole
words because the macros have no write mask. A second update to a word that
has an entry merges into it. In each cycle, each bank that is not being read
takes the oldest entry for that bank. A read that hits an entry takes the
entry's word. A context used again within three decisions takes its state from
the bypass, because its update reaches the buffer too late for the read. A
decision thus always sees the state left by the latest update of its context.

While the read pair stays the same, all updates fall in that pair and cannot
drain, because the contexts decided are the ones being read. When an update
finds the buffer full and cannot merge, the pipeline inserts one bubble. A
bubble reads no bank, and each bank that holds an entry drains one. A line
therefore takes at most one bubble for each update that meets a full buffer,
and that happens only when more updates than the buffer's depth fall in one
run of an unchanged pair.

The buffer is planned with 12 entries, and a new read is held while more than
7 are in use, because the five slots already in the pipeline can each add one.
The stall bound for the workload's lines is planned at 400 bubbles a line. An
estimate that counts each decision as an update and takes p-4 as random gives
about 380 bubbles a line with 7 usable entries when the hash moves the read
between two pairs, and about 10 when it moves it among four. Without p-4 in the
pair, template 0 with row y-1 blank and rows y-2 and y in noise would take
about 17,750 cycles a line.

An image built to hold the pair and p-3 constant while each decision updates a
new word needs one bubble a pixel, which is 28,800 cycles a line. The
16,000-cycle limit is therefore claimed for images whose pair changes at least
as often as in the workload's noise line, and LINE_CYCLES shows the count of
any image.

Narrow regions
--------------

A pixel of a row above must be decided at least four slots before the pixel
whose address uses it. A row takes P = W + s + b slots, where W is the width,
s is 1 with TPGDON or TPGRON (the SLTP decision) and 0 otherwise, and b is the
number of bubbles inserted at the end of each row. For a template pixel at
(dx, dy) with dy < 0 the distance is -dy × P - dx, so

   b = max(0, P\ :sub:`min` - W - s), where P\ :sub:`min` is the largest
   ceil((4 + dx) / (-dy)) over the fixed and AT pixels with dy < 0.

You can thus compute the bubbles of any region from its template and AT
pixels, and its rate is W / P pixels a cycle. With the default AT pixels,
P\ :sub:`min` is 7 for generic templates 0 and 1, 6 for templates 2 and 3,
and 5 for both refinement templates. An AT pixel at (127,-1) gives 131, and a
region of width 129 without TPGDON then takes two bubbles a row. Reference
rows of a refinement region are read before the row that uses them and add no
bubbles.

Typical prediction
------------------

With TPGDON each row begins with its SLTP decision, which takes one slot. A
typical row is not decoded and its line buffer is filled by copying the row
above, at 64 pixels a cycle (225 cycles for a full-width row, planned). TPGRON
works the same way for refinement rows, and its per-pixel prediction from the
reference takes the pixel's slot without a decision.

Line cycles
-----------

A full-width generic line (14,400 pixels) must decode in at most 16,000 cycles.
The remaining 1,600 cycles are shared as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - pixels
     - 14,400
   * - SLTP decision with TPGDON
     - 1
   * - pipeline fill and row turn-around (planned)
     - 8
   * - write-back bubbles, workload lines (planned bound)
     - 400
   * - left for code-stream starvation
     - 1,191
   * - limit
     - 16,000

A noise line of about one bit a pixel needs 1,800 bytes, or 225 beats. The
input DMA may leave the port empty for 1,191 cycles of a line before the line
is late. LINE_CYCLES gives you the largest row count of the last region, and
the testbench's workload run prints ``FIGURE line_cycles N`` with the largest
count for one line. The workload includes full-width lines of all four
templates, template 2 with A1 at (-3,0), TPGDON, and template 0 with row y-1
blank and rows y-2 and y in noise.

Memories
========

The macros are single-port with registered read data and no write mask. Their
typical-only views give 218 ps from clock to output, and their cells carry a
10% derate (240 ps, and 55 ps of setup and hold). The installed fakeram
simulation models OR each write into the word. The project therefore supplies
a model of each macro, which overwrites the word and leaves read data
undefined after a cycle without chip enable, and names it as the macro's model
for sign-off. No
logic uses read data from a cycle without chip enable.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 46

   * - Instances
     - Macro
     - Use
     - Word format
   * - ctx_bank0 to 7
     - fakeram7_2048x39
     - generic contexts
     - state k (k = 2 × p-2 + p-1) in bits 7k+6 to 7k, index in the low six
       bits and MPS in the top bit, bits 38 to 28 written 0
   * - aux_bank0 to 3
     - fakeram_256x128
     - refinement and integer contexts
     - state k of 16 in bits 8k+7 to 8k, index in the low six bits, MPS in
       bit 8k+6, bit 8k+7 written 0
   * - line0 to 5
     - fakeram_256x64
     - one row of up to 16,384 pixels each, or the strip cache
     - word k holds pixels 64k to 64k+63, bit i the pixel 64k+i
   * - sym_bank0 to 3
     - fakeram_256x128
     - symbol bitmaps
     - segment j of one symbol row, bit i the pixel at column 128j + i,
       unused bits 0
   * - sym_dir
     - fakeram7_256x34
     - symbol directory
     - base word in bits 9 to 0, width in bits 20 to 10, height in bits 31 to
       21, bits 33 and 32 written 0
   * - huff_table
     - fakeram7_256x32
     - Huffman table lines
     - one table line a word, as *logbook-jbd interface* gives it

Line buffers
------------

The six line buffers form a ring whose roles follow the region type. The
decoder has priority on every buffer that it uses, and the page engine uses a
buffer only in cycles in which the decoder does not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Roles
   * - generic region, dictionary bitmap
     - current row y and the rows above that the template and AT pixels reach,
       up to y-5, which takes all six
   * - refinement region
     - refined rows y-1 and y, reference rows y-1, y and y+1, and reference
       row y+2 being fetched from the page
   * - text region
     - strip cache of the compositor
   * - BIST
     - under test

A refinement row cannot finish before the reference row two below it has
arrived. A narrow refinement region therefore takes at least one page-read
round trip a row.

Strip cache
-----------

During a text region the decoder never touches the line buffers, and the
compositor uses them as a write-back cache indexed by the region row. An entry
holds the right-hand page word of the last segment on its row, as the combined
contribution of the symbols that have touched it, with the word's address and a
valid flag. A segment whose left-hand word is the cached word combines into the
entry. Its right-hand word then becomes the entry, and the word that it
replaces goes to the page engine as one read-modify-write, which combines it
into the page with SBCOMBOP. The next glyph on a strip starts in the word where
the last one ended, so a segment costs at most one page read and one write,
which the port carries in one cycle, and the compositor keeps its rate of one
segment a cycle. A straddling segment whose left-hand word is not cached needs
two read-modify-writes and takes two cycles. After the region's last segment
all valid entries are written out the same way before the compositor reports
done, and the last word of each row reaches the page.

The planned organisation has 512 entries, direct-mapped on the region row,
with the entry's word and tag in three buffers and the even and odd rows in
separate groups of three. An entry of one row can then be read while that of
the row before is written. The cache is cleared in 256 cycles at the region's
start and flushed in 512 cycles at its end.

Page engine
-----------

The page engine never has a read and a write of the same page word outstanding
together. It holds a read of a word whose read-modify-write is in flight (read
issued, write not yet accepted) until that write is accepted, or merges the
new update into the pending write. The strip cache, the region fill and the
row write-out all go through this check. Before the first segment of a text
region whose page operator is REPLACE, the engine fills the region with
SBDEFPIXEL. Generic and refinement rows are combined with the page operator,
which needs a read of each word except those that REPLACE covers whole. A
full-width row touches 114 page words at most, far below a line's cycles.

Reference row r of a refinement region is fetched while refined row r-2
decodes (planned). With a reference offset of 0 in y, which is the case of
T.88, 7.4.7.5, each reference row is read before any refined row that
overlaps it is written.

After rst_core_n is released, the fabric can still return read data for
requests made before the reset. The engine accepts and discards read data for a
drain window of 256 cycles, issues no read until it ends, and keeps read-data
space for all 16 reads that may be outstanding.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Logic
   * - clk_core
     - 900 MHz (1.111 ns)
     - 33 ps, 8 ps
     - decoding, page and stream ports, every macro, BIST
   * - clk_reg
     - 250 MHz (4.0 ns), asynchronous to clk_core
     - 120 ps, 120 ps
     - the clk_reg half of jbd_reg_bridge, register port, interrupts

Each domain has an active-low reset input. jbd_reset_sync passes it through
three flops that have no asynchronous clear, and the domain's logic enters and
leaves reset on clock edges. All flops use a synchronous, active-high reset.
The reset net from the synchronizer to the flops is timed as an ordinary path
at all corners, and no flop can take its reset a cycle apart from its
neighbours. The clock must run while the reset is
asserted. In test_mode the synchronizer is bypassed and the reset input drives
the net directly.

A reset of the core domain alone returns all core registers to their reset
values, aborts a running region or BIST run, empties the stream FIFO and the
strip cache, and sets the dictionary directory to empty. Page writes not yet
accepted and modified cache entries are lost. Macro contents are kept but are
not relied on. The clk_reg side keeps running, and a register access made
during the reset waits and completes after it.

A reset of the register domain alone returns the clk_reg half of the bridge to
idle and holds reg_ack and the interrupts low. Decoding, BIST and the
registers of the core domain continue unchanged, and the interrupt outputs
follow the core's status again a few clk_reg cycles after the release. What
each reset does at the ports is given in *logbook-jbd interface*, Resets.

Crossings between the domains go through jbd_sync: the register request and
acknowledge as a four-phase handshake whose address and data stay stable while
the request is high, and the interrupt levels as two-flop synchronizers. Every
crossing is bounded at one core period (1.111 ns).

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - What it times
   * - func
     - clk_core 1.111 ns, clk_reg 4.0 ns
     - decoding, with the BIST collars in place and deselected
   * - shift
     - both 10 ns, in phase
     - scan shift on 12 chains, scan_en and test_mode high
   * - bist
     - clk_core 1.111 ns, clk_reg 4.0 ns
     - March C- through the collars, started from the register port

The collar select comes from one named flop in jbd_bist, where each mode's
constraints set case analysis on its output (0 in func, 1 in bist).

Memory BIST
-----------

A write of CONTROL.BIST_START starts BIST when the block is idle. All 24
macros run March C- in parallel, which is {any(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); any(r0)}, ten operations a word with a solid data
background. The sequencer broadcasts one address of 11 bits, and each collar
acts only on addresses below its depth. Each macro thus sees the complete
algorithm in the right order. The run takes 10 × 2,048 = 20,480 operation
cycles plus a planned overhead of at most 32, about 20,500 cycles, against the
budget of 45,000, which leaves 24,500.

Each collar registers the BIST side, and the broadcast adds nothing to the
functional path except one 2:1 multiplexer at each of the 2,050 macro inputs.
The BIST register and the multiplexer give 43 ps at FF against 63 ps of need
(55 ps of macro hold and 8 ps of uncertainty). Hold padding therefore goes on
the BIST branch ahead of the multiplexer, and it is counted in the estimate of
jbd_bist.
Each collar compares the read data as it returns, and a mismatch sets that
macro's sticky fail flag. Busy, done, the per-macro flags and the run's cycle
count are readable. BIST overwrites the contents of all macros.

Scan
----

Scan uses mux-D flops (SDFH cells), inserted after synthesis and stitched in 12
chains by placement, with the longest chain at most 2% longer than the
shortest. A chain that changes clock domain gets a lockup latch at the change.
The reset synchronizer flops stay out of the chains, and test_mode bypasses
them. Clock gates are held open by test_mode through their SE pins. The chain
length is the scan flop count divided by 12, which the first synthesis gives.

Floorplan
=========

The core is sized at 53% utilization with macros counted. The 24 macros take
43,271 um\ :sup:`2`, and the cells are estimated at 5,300 um\ :sup:`2`, so the
core is (43,271 + 5,300) / 0.53 = 91,644 um\ :sup:`2`, for example 290 um by
316 um (aspect 1.09). The first synthesis fixes the cell area, and the outline
is then fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Region
     - Contents
     - Reason
   * - south band, 167 um high, centered
     - ctx_bank0 to 7 as four facing pairs (R180 and MX), pins into a shared
       channel, read-data pins at the top
     - the three-cycle read, with read data nearest the decision stage
   * - centre, above the band
     - MQ decoder, context formers, context-store control, aux_bank0 to 3
     - one cycle of wire each way to each bank
   * - west
     - stream input, Huffman and integer decoders, huff_table
     - the stream enters at the west edge
   * - south-west corner
     - register bridge, CSRs, BIST controller
     - register pins at the south edge
   * - north
     - page-port register slices in a strip under the pins, page engine,
       compositor, sym_bank0 to 3, sym_dir, line0 to 5
     - 358 ps inside the block for the page port

The eight context banks are 162.6 um wide together, which leaves about 127 um
of a 290 um core for the four pin channels and the band's halos. Above the band
316 - 167 = 149 um remain, less than an aux bank on top of a symbol bank
(2 × 84 um), and those two groups sit side by side. Macros are placed by a
script that finds them by master name, with halos and channels sized from
their pin counts.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
   * - north
     - page-memory port
     - 318
   * - west
     - code stream
     - 75
   * - south
     - register port, interrupts, clk_reg, rst_reg_n
     - 83
   * - east
     - clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out
     - 28

Port budgets
------------

A budget counts from the mean clock arrival at the port registers, and the
port registers must be clocked within the sign-off allowance of that mean.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - External delay
     - Setup uncertainty
     - Left inside
   * - pm_*
     - 1,111 ps
     - 720 ps
     - 33 ps
     - 358 ps
   * - cs_*
     - 1,111 ps
     - 500 ps
     - 33 ps
     - 578 ps
   * - reg_*, irq_*
     - 4,000 ps
     - 2,000 ps
     - 120 ps
     - 1,880 ps

The 358 ps of the page port hold only a flop's clock-to-output or setup and a
buffer. Each ``pm_`` input therefore goes straight into a flop of the register
strip, and each ``pm_`` output comes straight from one. The valid and ready
signals of each channel pass through a two-entry skid buffer in that strip. The
318 pins of the north edge get about 0.9 um of edge each.

The context read has two budgets of its own. The address from T-3 to the macro
pins, through the hash and the collar multiplexer, has 1,111 - 33 - 55 = 1,023
ps. The read data from the macro to the decision-stage register has
1,111 - 33 - 240 = 838 ps, less the register's setup.

Power and clock
===============

Signals route on M2 to M7, and M3 to M7 carry no power straps. Power is a mesh
on M8 and M9, fed from the block's M9 pins, that reaches the M1 and M2 cell
rails and the macros' M4 power pins through via stacks. Static IR drop must
stay within 2% on each rail, with 3 mW for each 2048x39 macro and 1.5 mW for
each other macro, 48 mW in all.

clk_core has one tree. The macro clock pins are joined to the register tree so
that a macro and the registers around it share insertion delay, and the clock
gates sit at the roots of their units' subtrees. clk_reg has a small tree of its
own in the south-west corner.

Planned figures
===============

These figures rest on logic still being designed. When the design or a run
gives a figure, its value replaces the planned one here and wherever the
figure is used above.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Measured by
   * - write-back buffer depth
     - 12 entries, 7 usable
     - RTL
   * - write-back bubbles on a workload line
     - at most 400
     - workload run
   * - pipeline fill and row turn-around
     - 8 cycles a row
     - workload run
   * - bank-pair and word mapping
     - as given above
     - RTL
   * - context clearing at region start
     - 2,048, 256, 32, 128, 60 cycles
     - REGION_CYCLES
   * - typical-row copy
     - 225 cycles a full row
     - generic run
   * - reference prefetch distance
     - two rows
     - RTL
   * - strip-cache organisation
     - 512 entries, direct-mapped, 256 cycles to clear, 512 to flush
     - RTL
   * - BIST overhead beyond 20,480 cycles
     - at most 32
     - BIST_CYCLES
   * - cell area
     - 5,300 um\ :sup:`2`
     - first synthesis
   * - scan chain length
     - scan flops / 12
     - scan insertion
   * - code-stream input FIFO
     - 8 beats
     - RTL
   * - register access, reg_req to reg_ack
     - at most 8 clk_reg cycles
     - testbench
   * - interrupt outputs after a register-domain reset
     - within 4 clk_reg cycles
     - resets run
