=========================
logbook-jbd specification
=========================

logbook-jbd decodes the region data of JBIG2 streams (ITU-T T.88) for one
colorant plane of the printer controller, and the SoC carries four instances.
Firmware parses the segment headers, loads the Huffman tables, writes the region
parameters through the register port and starts the region. The block reads
the region's data from the code stream, decodes it and combines the result
into the page bitmap in DRAM through the page-memory port. It is one flat ASAP7
block at 900 MHz with 24 SRAM macros and 114,041 cells in its first synthesis.

What you see at the ports and registers is specified in *logbook-jbd
interface*. What the SoC and its firmware must provide is in *logbook-jbd
integration notes*. A figure that comes from simulation names the bench that
gave it. A unit simulation is the testbench of one unit on its own.

Supported segments
==================

A region with an unsupported setting is refused at START with the error code
given below, and no stream data is consumed. MMR (0x01) is refused for every
region type.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Segment
     - Decoded
     - Refused (error code)
   * - Generic region
     - arithmetic coding, GBTEMPLATE 0 to 3, AT pixels in rows y-5 to y,
       TPGDON
     - an AT pixel above row y-5, below row y, at or right of the pixel in
       row y, or more than 127 pixels to either side (0x02)
   * - Refinement region
     - GRTEMPLATE 0 and 1, TPGRON, reference read from the page, GRAT1 in
       refined rows y-1 to y, GRAT2 in reference rows y-1 to y+1
     - a template field of 2 or 3, any other GRAT position, or one more than
       127 pixels to either side (0x03), a nonzero reference offset (0x0B)
   * - Symbol dictionary
     - SDHUFF 0 with SDREFAGG 0, bitmaps into the dictionary store
     - SDHUFF 1 (0x04), SDREFAGG 1 (0x05)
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
error 0x10, and the store and directory are restored to what they held before
the dictionary started.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Job
   * - jbd_reg_bridge, jbd_csr
     - register capture on clk_reg, request and acknowledge crossing, core-side
       registers, interrupt status
   * - jbd_stream_in
     - 64-bit input FIFO of 8 beats, byte feed for the MQ decoder, bit feed of
       32 bits a cycle for the Huffman decoder, discard and flush
   * - jbd_mq_decoder
     - one decision a cycle, T.88, Annex E
   * - jbd_generic_context
     - templates 0 to 3, AT pixels, TPGDON, row windows from the line buffers
   * - jbd_refine_context
     - templates 0 and 1, reference windows, TPGRON, reference row requests
   * - jbd_context_store
     - context banks, bank select, bypass, write-back buffer, clearing
   * - jbd_integer_decoder
     - IADT, IAFS, IADS, IAIT, IADH, IADW, IAEX and IAID
   * - jbd_huffman_decoder
     - table walk over the Huffman table memory
   * - jbd_text_region
     - strips, S and T, instance positions for the compositor
   * - jbd_symbol_store
     - symbol bitmaps and directory, the symbol-dictionary procedure, export
   * - jbd_compositor
     - row-segment shift and combination operator, one segment of up to
       SEGMENT_WIDTH pixels a cycle, strip cache
   * - jbd_line_buffers
     - six-buffer ring, roles per region type
   * - jbd_page_engine
     - reference fetch, row write-out, read-modify-write with its hazard check,
       region fill, drain after reset
   * - jbd_region_control
     - region start, parameter check, done and error, cycle counts
   * - jbd_bist, jbd_bist_collar
     - March C- sequencer and one collar for each macro, hold padding included

SRAMs, clock gates and synchronizers sit behind the wrappers jbd_sram_*,
jbd_clock_gate, jbd_sync and jbd_reset_sync. A clock gate's enable is high
during reset and whenever its unit can receive a request. In the decision path
the generic, refinement and integer context formers each have a clock gate,
and the MQ decoder and the context store run ungated.

Cells
-----

The planned size of the block is 133,072 cells, the count of the synthesis
that keeps every register's RTL name (run r13, and the same count in the
flow of commit f44506a). The first estimate was about 50,000 cells.
SEGMENT_WIDTH in the package is 64, the setting nearest the estimate: the
first full synthesis gave 114,041 cells at 64 and 117,321 at 128. The synthesis
is flat, so the table below gives each cell to the unit whose registers or
named nets it drives (`scripts/count_units.py` on the synthesized netlist).
The macros are counted as cells, as the synthesis report counts them.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Unit
     - Modules
     - First estimate
     - Planned size
   * - decision path
     - jbd_mq_decoder, jbd_generic_context, jbd_refine_context,
       jbd_context_store, jbd_integer_decoder
     - 17,500
     - 59,915
   * - page path
     - jbd_page_engine, jbd_compositor, jbd_line_buffers
     - 15,000
     - 43,635
   * - stream input
     - jbd_stream_in
     - 2,500
     - 5,228
   * - symbol path
     - jbd_huffman_decoder, jbd_text_region, jbd_symbol_store
     - 7,000
     - 12,501
   * - control and BIST
     - jbd_reg_bridge, jbd_csr, jbd_region_control, jbd_bist,
       jbd_bist_collar, reset synchronizers
     - 10,500
     - 11,780
   * - not attributed
     - cells that drive no named net or register
     -
     - 13

Most of the excess over the first estimate is in the decision path and the
page path. The generic context former holds its row windows, four AT windows
and the 128-pixel history of the current row, the refinement former its
reference windows, and the context store sixteen whole-word write-back
entries. The page path holds 5,809 flops. The 24 BIST collars take about
6,200 cells. Keeping the register names adds 3.4% to the cell count and 1.0%
to the area against the synthesis that merges and renames registers (128,679
cells at RTL freeze).

Region flow
===========

START is taken only when the block is idle and BIST is not running.
jbd_region_control then checks the parameters and refuses the region with codes
0x01 to 0x0B before anything else happens. An accepted region sets STATUS.busy
and waits until the stream input is idle, with no discard or flush in
progress, and then starts the stream at the next packet. An arithmetic-coded
region clears all context banks (every state to index 0 and MPS 0), which takes
2,048 cycles whatever the template, and runs INITDEC. The decision path marks
the end of clearing (decode_begin), and LINE_CYCLES measures the first row of
a generic or refinement region from there. The contexts of a symbol dictionary
are cleared once and shared by all its bitmaps. A dictionary stopped by
SDNUMINSYMS and a text region with SBNUMINSTANCES 0 end without waiting for
context clearing.

A generic or refinement region decodes its rows in raster order and hands them
to the page engine as 64-pixel segments, which are combined into the page with
the page operator. A symbol dictionary sends its bitmap rows to the symbol
store instead. A text region runs the integer decoder (SBHUFF 0) or the Huffman
decoder (SBHUFF 1) to get symbol IDs and positions, and the compositor merges
the symbol rows into the page. The region ends when its last page write has
been accepted. The rest of its packet is then discarded through its cs_tlast
beat, and the next region waits for that discard before it takes a byte. An
error raised while decoding aborts all units within a few cycles, reports the
code and discards the rest of the packet the same way. Up to two page writes
already in the write port's skid buffer stay offered until the fabric takes
them, which can be after the error has been reported.

Decision pipeline
=================

The MQ decoder resolves one decision a cycle. Because a decoded pixel is part
of the next pixel's context, the context-store read of pixel p at column x of
row y starts three cycles before its decision, and the last three pixels of
the context are resolved as late selects.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work for pixel p
   * - T-3
     - The context is formed in the bit order of the standard, with the bits
       of x-1 to x-3 at 0. Window registers hold row y-1 (x-3 to x+2) and
       row y-2 (x-1 to x+2), up to four AT windows hold two line-buffer words
       each, and a 128-pixel history of the current row gives x-4 and any
       current-row AT pixel at dx of -4 or less. The bank pair and word
       address pass through the collar multiplexers to the macro pins.
   * - T-2
     - Both banks of the pair are read at that word.
   * - T-1
     - Each read word is replaced by the write-back buffer's copy when the
       buffer holds a newer one. Pixel p-3 selects the bank and pixel p-2 the
       pair of states. A candidate whose context was decided in the last
       cycle, or is being decided in this one, is loaded with that
       decision's updated state (the bypass), so the decision stage reads
       plain registers. The Qe values of both candidates and their following
       states are looked up from the candidate registers
       (jbd_mq_state_table, 47 entries).
   * - T
     - The interval datapath is built once for each candidate, and the
       registered decision of p-1 only selects between the two results. The
       renormalized code register is formed for both the LPS and the MPS
       outcome, which the late comparison chooses between.
   * - T+1
     - The updated state merges into the write-back buffer.

All stages freeze, and the select stage's address is read again, while
INITDEC has not finished, while fewer than 15 code bits are queued (the
largest LPS shift), and while a borrow from a stuffed byte is pending. The
queued-bits test is registered a cycle ahead, so the freeze comes from a few
gates after registers and reaches every stage early in the cycle. The
write-back throttle does not freeze the stages. It only stops the front end
from issuing, so the pixels in the pipeline finish and their banks fall idle.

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
moves the read to another pair whatever the rows above hold.

Refinement contexts use the eight generic banks through the same pipeline.
Integer contexts use aux_bank2 alone, with sixteen 8-bit states a word.
aux_bank0, aux_bank1 and aux_bank3 are not used in decoding, and only BIST
writes them.

AT pixels
---------

An AT pixel above the current row, or at x-4 or further left in it, is an
early pixel like any fixed one. A current-row AT pixel at x-1, x-2 or x-3 takes
the late-select slot of that pixel, and no AT position in the current row
costs a cycle. In templates 0, 1 and 3, and at x-1 or x-2 in template 2, that
slot already holds a fixed pixel, which the AT bit then repeats. The same
holds for GRAT1 at (-1,0) in a refinement region.

A repeated bit is not known in T-3, and its address bit is therefore not taken
from the pixel. The address bit is kept, and every pixel decision puts 0 in
it. For the SLTP decision of TPGDON or TPGRON, whose context is a constant
(T.88, 6.2.5.7 and 6.3.5.6), the bit is the XOR of the constant's AT bit and
its repeated-pixel bit. With template 0, TPGDON and A1 at (-1,0), the SLTP
context 0x9B25 therefore gets its own state, apart from pixel context 0x9B35.
Where the constant's two bits are equal, the SLTP context equals a pixel
context in T.88 as well and shares its state correctly.

Code bytes
----------

The MQ decoder holds a 48-bit code register, 16 bits for the comparison and up
to 32 queued bits, and appends one byte a cycle while 24 or fewer bits are
queued. BYTEIN (T.88, Annex E) is followed with a flag that records whether
the last byte taken was 0xFF, and the byte now offered serves as B1. After
0xFF, a byte above 0x8F is a marker. The decoder then appends eight bits as
BYTEIN does at a marker, the same as reading 0xFF, and does not take the
marker. A byte of 0x00 to 0x8F after 0xFF is taken and appends 7 bits, and one
of 0x80 to 0x8F also carries into the bits already held, which takes two more
cycles with the decision held. After the region's last byte the decoder
appends bits in the same way as at a marker. An arithmetic-coded region
therefore never runs out of data and raises no stream error. No byte is taken
after the region's last row.

Bypass and write-back
---------------------

Only six of the eight banks are free in a cycle in which a pair is read. An
updated state therefore goes to a write-back buffer of 16 entries. Each entry
holds a whole word (bank, word address and the 28 data bits), because the
macros have no write mask. An update to a word that has an entry replaces its
state in the entry, and otherwise a new entry is made from the word read in
T-1. An entry does not drain for two advancing cycles after its last merge.
Drains are chosen a cycle ahead and registered, one entry for each bank, so
that every bank pin is driven from a register. A chosen drain is written in the
next cycle unless its bank is read in that cycle. It is then dropped and chosen
again later, so every bank that is not read takes one drain a cycle. A choice
does not avoid the pair read while choosing, because where two pairs are read
in turn that pair is the one that is free in the write cycle. An entry merged
in its choosing cycle is not chosen, so the registered data is never older
than the entry, and an entry merged in its write cycle stays valid with the
newer data. The front end stops issuing pixels while more than 11 entries are
valid, because the five pixels already in the pipeline can each add one. With
the bypass, a decision always sees the state left by the latest update of its
context.

Stall bound
-----------

Write-back stalls come only from the throttle, and each pixel adds at most one
entry. While the read pair changes, each bank drains in the cycles in which it
is not read, so entries drain as fast as they come.
A pair that stays the same collects the updates of its own contexts, which
cannot drain while it is read. The worst case keeps both banks of one pair
busy and costs about one stall for every two updates into that pair beyond
the first 11, up to about 7,200 stalls on a 14,400-pixel line (about 21,600
cycles). If p-3 stays constant too, one bank is read throughout, and the worst
case is about 14,400 stalls (about 28,800 cycles).

Narrow regions
--------------

A pixel of the row above must be decided before the context that uses it is
formed, which matters in narrow regions. The pipeline holds pixels back
instead of inserting a fixed number of bubbles. While row y-1 is still being
decided, pixel (x, y) of a region of width W issues only once more than
min(x + reach, W - 1) pixels of row y-1 are decided. The reach is 2 for
templates 0 and 1 and 1 for templates 2 and 3, or the largest dx of an AT pixel
at dy = -1 where that is larger. Each row start costs 3 to 5 cycles while the
windows reload, and 7 to 12 idle cycles a row in the testbench since the
line-buffer ports are registered (`Line buffers`_). Rows of width 1 to 8 take 6 to 12 cycles each (unit simulation
of the decision path). A refinement region drains the pipeline at the end of
every row, which costs about 16 cycles a row.

Typical prediction
------------------

With TPGDON each row begins with its SLTP decision, which takes one slot, and
the row's pixels issue only after it. A typical row is not decoded. It waits
until the row above has finished and is then copied one 64-pixel word a cycle,
225 cycles for a full-width row. TPGRON works the same way for refinement rows,
and its per-pixel prediction from the reference takes the pixel's slot without
a decision.

Line cycles
-----------

A full-width generic line (14,400 pixels) must decode in at most 16,000 cycles.
The unit simulation of the decision path gives these counts for one line:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Line of 14,400 pixels
     - Cycles
   * - template 0, noise
     - 14,407
   * - templates 1 and 3
     - 14,405
   * - text, with TPGDON
     - 14,423
   * - template 2, A1 at (-3,0)
     - 14,432
   * - template 0, row y-1 blank, rows y-2 and y in noise
     - 14,407
   * - refinement
     - 14,430
   * - built to send every pixel to one bank pair
     - 20,891

These unit counts were taken with the earlier write-back buffer of 12 entries
and two unregistered drains, and they are kept to compare the line types. The
testbench's workload run gives the figure for the design as built: 14,436
cycles for its slowest line (the bench in the sign-off of run r29), a noise
line under two equal rows, whose contexts reach only bank pairs 0 and 3
because the two row terms of the pair hash cancel. That leaves 16,000 - 14,436 = 1,564 cycles for gaps in the code
stream. With drains chosen for only four lanes of two banks, against the pair read
while choosing, the same line took 15,839 cycles (run r08). The last
line took 6,484 stalls. The 16,000-cycle limit is therefore not guaranteed for
all content. With GBTEMPLATE 1 the pair hash takes only pixels of row y-1 (A1
included, in its usual place there), so any noisy row under a blank row keeps
one pair busy and can miss the limit. No line takes more than the worst case
of the stall bound, about 28,800 cycles. This is an open item of the design,
listed under `Known weaknesses`_.

A noise line of about one bit a pixel needs 1,800 bytes, or 225 beats.
LINE_CYCLES gives you the largest row count of the last region, counted as
*logbook-jbd interface*, Commands and status, gives it. The testbench's
workload run prints ``FIGURE line_cycles N`` with the largest count for one
line. The workload includes
full-width lines of all four templates, template 2 with A1 at (-3,0), TPGDON,
and template 0 with row y-1 blank and rows y-2 and y in noise.

Memories
========

The macros are single-port with registered read data and no write mask. Their
typical-only views give 218 ps from clock to output, and their cells carry a
10% derate (240 ps, and 55 ps of setup and hold). The installed fakeram
simulation models OR each write into the word. The project therefore supplies
a model of each macro, which overwrites the word and leaves read data
undefined after a cycle without chip enable, and names it as the macro's model
for sign-off. No logic uses read data from a cycle without chip enable.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 46

   * - Instances
     - Macro
     - Use
     - Word format
   * - ctx_bank0 to 7
     - fakeram7_2048x39
     - generic and refinement contexts
     - state k (k = 2 × p-2 + p-1) in bits 7k+6 to 7k, index in the low six
       bits and MPS in the top bit, bits 38 to 28 written 0
   * - aux_bank0 to 3
     - fakeram_256x128
     - integer contexts, in aux_bank2
     - state k of 16 in bits 8k+7 to 8k, index in the low six bits, MPS in
       bit 8k+6, bit 8k+7 written 0
   * - line0 to 5
     - fakeram_256x64
     - one row of up to 16,384 pixels each, or the strip cache
     - word k holds pixels 64k to 64k+63, bit i the pixel 64k+i
   * - sym_bank0 to 3
     - fakeram_256x128
     - symbol bitmaps
     - store word w at address w[7:0] of sym_bank w[9:8], bit i the pixel at
       column 128j + i of segment j of a symbol row, unused bits 0
   * - sym_dir
     - fakeram7_256x34
     - symbol directory
     - base word in bits 9 to 0, width (1 to 1,024) in bits 20 to 10, height
       (1 to 1,024) in bits 31 to 21, bits 33 and 32 written 0
   * - huff_table
     - fakeram7_256x32
     - Huffman table lines
     - one table line a word, as *logbook-jbd interface* gives it

Dictionary store
----------------

A symbol of width W and height H takes S × H consecutive store words from its
base word, where S is the number of started 128-pixel segments of W. Word k of
row r is at base + r × S + k, and pixels beyond the width are 0. Store words
are taken in order and are reclaimed only by DICTIONARY_CLEAR or a core reset.
New symbol i of a dictionary goes to directory entry n + i, where n is the
number of entries in use when the dictionary starts. Its checks and directory
write take 7 cycles, and its rows are written at one store write for every two
row segments.

The export flags cover the SDNUMINSYMS input entries (entries 0 to
SDNUMINSYMS - 1) and then the new symbols. Export rewrites the directory in
place and in order, at about 5 cycles an entry, and entries from SDNUMINSYMS up
to the first new symbol are dropped. An error or abort before export leaves
the store and directory exactly as they were before the dictionary, and one
during export leaves them empty.

A text region decodes its next instance while the current one is emitted. The
store is read once a cycle into a 3-entry output ring, and each instance takes
two cycles of directory read and two of placement. The symbol path delivers
one segment a cycle on wide glyphs and 0.87 a cycle in a Huffman-coded region
from its first segment (unit simulation of the symbol path). A Huffman value
takes about 5 cycles plus one for each table word walked.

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

Both context formers register their line-buffer requests (ce, we, address
and data) before the collars, and the decision path ORs the two formers'
ports, each former driving zeros on every buffer that it does not use. A read
therefore returns its word two cycles after the request is formed, and each
former keeps a sent stage ahead of its pending stage.

A refinement row cannot finish before the reference row two below it has
arrived. A narrow refinement region therefore takes at least one page-read
round trip a row.

Strip cache
-----------

During a text region the decoder never touches the line buffers, and the
compositor uses them as a write-back cache of the page words that its segments
change. The cache has two banks, one for even and one for odd region rows. Each
bank takes three line buffers, which hold a 128-bit entry and its tag (a valid
bit and the 28-bit page word address). An entry is indexed by bits 8 to 1 of
the region row, so the cache has 512 entries and rows 512 apart share one. An
entry holds the pending change to its page word, not the word itself, so a
miss needs no read:

.. list-table::
   :header-rows: 1

   * - SBCOMBOP
     - Entry holds
     - Written back as
   * - OR
     - glyph bits
     - OR
   * - XOR
     - glyph bits
     - XOR
   * - XNOR
     - inverted glyph bits within the clip
     - XOR
   * - AND
     - inverted glyph bits within the clip
     - AND with the complement
   * - REPLACE
     - not cached
     - each segment goes to the page engine directly

For each segment, a hit merges the segment's first word into the entry, and a
miss writes back the old entry and starts a new one. A segment that straddles
two page words writes back its left-hand word and keeps the right-hand word in
the cache. A lookup waits one cycle when the previous segment writes the same
bank. The entries are cleared in 256 cycles at the start of a text region.
After the region's last segment all 512 entries are scanned and every valid
one is written back before the compositor reports done.

Page engine
-----------

The page engine carries row segments, cache write-backs and the region fill as
read-modify-writes through an update queue of 8 entries. Read data returns in
order to the entry that issued the read, pm_rdata_ready is 1 whenever the core
is out of reset, and at most 16 reads are outstanding. An entry waits while
any older entry for the same page word is in flight, until that entry's write
has been accepted. Updates are held and not merged, and reference reads go
through the same check. A generic or refinement row is gathered into one
pending word for each page word while the row runs, so each page word takes
one update a row. A word that REPLACE covers whole is written without a read.
Before the first segment of a text region whose page operator is REPLACE, the
engine fills the region with SBDEFPIXEL. A full-width row touches 114 page
words at most, far below a line's cycles.

Reference rows of a refinement region are requested one at a time, at most two
rows ahead of the refined row being decoded. Reference pixel i of a row comes
from page column x + GRREFERENCEDX + i, where x is the region's column. A row
above the page and a word left of the page or at or beyond PAGE_STRIDE read as
0 without a request. The block has no page height, so rows below the page are
read like any other. Reference pixels at or beyond the region width are 0.

After rst_core_n is released, the fabric can still return read data for
requests made before the reset. The engine accepts and discards read data for
a drain window of 256 cycles and issues its first read 257 cycles after the
reset ends. When a region is aborted, the reads still in the fabric are
counted and their data dropped as it arrives, and no new read is issued until
all of them have returned.

Text-region rate
----------------

A segment is up to 64 pixels (SEGMENT_WIDTH) of one symbol row, from the
symbol's left edge. The compositor takes one segment a cycle, but each
write-back of the strip cache is a page read-modify-write, and the update
queue holds 8 of them, so the block does not reach one segment a cycle.

`make text-rate` measures the rate at the block's ports. A dictionary of 8
glyphs 40 to 70 pixels wide and 30 or 60 pixels high (SDTEMPLATE 0) is
followed by two text regions on the same glyphs, with page operator and
SBCOMBOP OR, REFCORNER 1, LOGSBSTRIPS 0 and SBDSOFFSET 0, and the glyphs 2 to
12 pixels apart in lines, each line starting 0 to 8 pixels from the region's
left edge. The first region has n instances and about 1,080 segments, the
second 3n. The rate is the difference of their segments over the difference
of their cycles from START to the last accepted page write, so the clearing
and the final write-back do not count. The page memory answers every read
after the latency given and takes every request and write at once. Both
regions start at x = 24, the first at y = 2 and the second 8 rows below it,
on a page whose first word is 5. Two line layouts are run, each with 12
random glyph sets and placements for each column:

- long lines: a region 2,000 pixels wide on a page stride of 16 words
  (2,048 pixels), each line filled to the region's width, and lines the
  glyph height plus 2 to 12 pixels apart;
- short lines: a region 4,000 pixels wide on a page stride of 32 words
  (4,096 pixels), lines of 12 glyphs (30 high) or 18 glyphs (60 high), and
  lines the glyph height plus 10 pixels apart.

Segments a cycle, lowest to highest over each layout's 12 runs, and the
lowest of all 24 (record r30, RTL of commit 6cd0fd8):

.. list-table::
   :header-rows: 1

   * - Read latency (cycles)
     - Layout
     - Glyphs 30 high, arithmetic
     - Glyphs 60 high, arithmetic
     - Glyphs 30 high, SBHUFF 1
   * - 2
     - long lines
     - 0.553 to 0.669
     - 0.746 to 0.856
     - 0.593 to 0.711
   * - 2
     - short lines
     - 0.465 to 0.620
     - 0.672 to 0.840
     - 0.525 to 0.644
   * - 2
     - lowest
     - 0.465
     - 0.672
     - 0.525
   * - 20
     - long lines
     - 0.519 to 0.581
     - 0.489 to 0.544
     - 0.506 to 0.567
   * - 20
     - short lines
     - 0.433 to 0.529
     - 0.455 to 0.573
     - 0.459 to 0.543
   * - 20
     - lowest
     - 0.433
     - 0.455
     - 0.459
   * - 150 to 200
     - long lines
     - 0.090 to 0.120
     - 0.089 to 0.107
     - 0.089 to 0.106
   * - 150 to 200
     - short lines
     - 0.081 to 0.105
     - 0.080 to 0.122
     - 0.075 to 0.107
   * - 150 to 200
     - lowest
     - 0.081
     - 0.080
     - 0.075

The lowest figures are the lowest seen over these 24 runs, not a bound:
other layouts that fit the description, with other line lengths, pitches or
placements, may give less.

At long latency the page reads set the rate: at most 8 reads are outstanding,
and a region takes about 0.43 reads a segment, which gives about 0.105
segments a cycle at 175 cycles. What holds the rate to 0.47 to 0.86 at 2
cycles has not been analysed. This is a known limitation of the design.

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
three flops that have no asynchronous clear, so the domain's logic enters
reset on the third or fourth clock edge after the input falls (the fourth when
the first flop resolves late) and leaves it on the third or fourth edge after
it rises. The input must be held low for at least 4 cycles of its
clock, and the clock must run meanwhile. All flops use a synchronous,
active-high reset. The reset net from the synchronizer to the flops is timed
as an ordinary path at all corners, and no flop can take its reset a cycle
apart from its neighbours. The valid and ready outputs of the page and stream
ports (pm_rreq_valid, pm_wr_valid, pm_rdata_ready and cs_tready) are masked
after their flops, so they are 0 from the first cycle of a reset. These four
outputs take their mask from a second synchronizer of two flops
(u_core_port_reset_sync), which asserts no later than the logic's reset and
drives only those four gates, so that the 358 ps left inside the block for
the page port are not spent on the reset tree. Its first stage also takes
test_mode, which changes nothing in use, so that synthesis cannot merge the
two chains. The mask asserts 0 to 2 cycles before the logic's reset and lifts
0 to 2 cycles before the logic leaves reset. While it lifts early the four
outputs stay 0, because their flops reset to 0. While it is on and the logic
still runs, the logic counts only the transfers that the masked port shows
(read data, write acceptance and stream beats), and the skid buffers that pop
a request the fabric never saw are cleared by the reset 1 or 2 cycles later. In test_mode the synchronizer is bypassed and the reset input drives
the net directly.

A reset of the core domain alone returns all core registers to their reset
values, aborts a running region or BIST run, empties the stream FIFO and the
strip cache, and empties the dictionary store and directory. Page writes not
yet accepted and modified cache entries are lost. Macro contents are kept but
are not relied on. The clk_reg side keeps running. The register bridge's
acknowledge and its answer on the core side take no core reset, so an access
that the core answered before the reset can still complete during it, with the
answer that it was given. A write whose acknowledge is high while the core is
in reset, or was high in the two cycles before, is marked and applied again as
soon as the core leaves reset, ahead of any later request. Any other register
access waits and completes after the reset.

A reset of the register domain alone returns the clk_reg half of the bridge to
idle and holds reg_ack and the interrupts low. The bridge's mark of a write
waiting to be applied again takes the same input through a synchronizer of
three flops of its own on clk_core (u_reg_port_reset_sync) and is cleared, so
clk_core must run while rst_reg_n is low. Decoding, BIST and the registers of
the core domain continue unchanged. What each reset does at the ports is
given in *logbook-jbd interface*, Resets.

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

The collar select comes from one named cell, the buffer u_bist/u_select_buffer
(BUFx4_ASAP7_75t_R), where each mode's constraints set case analysis on its
output (0 in func, 1 in bist).

Memory BIST
-----------

A write of CONTROL.BIST_START starts BIST when the block is idle, BIST is not
running and test_mode is low. All 24 macros run March C- in parallel, which is
{any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}, ten
operations a word with a solid data background. The sequencer broadcasts one
address of 11 bits, and each collar acts only on addresses below its depth.
Each macro thus sees the complete algorithm in the right order. The run takes
10 × 2,048 = 20,480 operation cycles and 6 more, 20,486 cycles as BIST_CYCLES
reads it, against the budget of 45,000.

Each collar registers the BIST side, and the broadcast adds nothing to the
functional path except one 2:1 multiplexer at each of the 2,050 macro inputs.
The BIST register and the multiplexer give 43 ps at FF against 63 ps of need
(55 ps of macro hold and 8 ps of uncertainty). Hold padding therefore goes on
the BIST branch ahead of the multiplexer, and it is counted in the collars'
cells. Each collar compares the read data as it returns, and a mismatch sets
that macro's sticky fail flag. The flags are cleared when BIST starts and are
valid once BIST_STATUS shows done. BIST overwrites the contents of all macros.

Scan
----

Scan uses mux-D flops (SDFH cells), inserted after synthesis and stitched in 12
chains by placement, with the longest chain at most 2% longer than the
shortest. A chain that changes clock domain gets a lockup latch at the change.
The reset synchronizer flops stay out of the chains, and test_mode bypasses
them. Clock gates are held open by test_mode through their SE pins. The chain
length is the scan flop count divided by 12.

Floorplan
=========

The core is sized at 53% utilization with macros counted. The 24 macros take
43,271 um\ :sup:`2`, and the first synthesis gives 13,640 um\ :sup:`2` of
cells, so the core is (43,271 + 13,640) / 0.53 = 107,379 um\ :sup:`2`, about
299 um by 359 um at aspect 1.2. The outline is fixed at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit 62f0de7. After freeze an RTL change needs a reason
from a report, a review or a failing test. The synthesis that keeps every
register's RTL name gives 133,072 cells and 60,129 um\ :sup:`2` of instances
at the floorplan, and the core at 53% utilization is 113,300 um\ :sup:`2`.
With the 2 um margin and aspect 1.2 that fixes the outline, which the flow
takes as coordinates:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - (0, 0) to (311.478, 372.974) um
   * - core
     - (2.052, 2.160) to (309.474, 370.710) um
   * - die area
     - 116,172 um\ :sup:`2`
   * - core area
     - 113,300 um\ :sup:`2`
   * - aspect (height over width)
     - 1.197
   * - utilization at the start of placement
     - 53.5%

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

The eight context banks are 162.6 um wide together, which leaves about 136 um
of a 299 um core for the four pin channels and the band's halos. Above the band
359 - 167 = 192 um remain. The line buffers sit in the north-west under the
port strip, the aux banks under them, and the symbol banks east of the aux
banks. Macros are placed by a script that finds them by master name, with
halos and channels sized from their pin counts.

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
gate. Each ``pm_`` input therefore goes straight into a flop of the register
strip, and each ``pm_`` output comes straight from one, except that a valid
or ready output passes one AND gate that masks it with the port reset. The ready
inputs reach only the enables of the output registers of the two-entry skid
buffers (jbd_skid_buffer) in that strip. The 318 pins of the north edge get
about 0.9 um of edge each.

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

Known weaknesses
================

These are open items of the design as built:

- The 16,000-cycle line limit holds for the measured content but not for all
  content, because a line that keeps one bank pair busy, such as a noisy row
  under a blank row with GBTEMPLATE 1, can approach the `Stall bound`_.
- A text region does not reach one segment a cycle at any page-memory latency
  (`Text-region rate`_ gives its figures).
- The planned size is 2.7 times the first estimate of 50,000 cells (`Cells`_).
- IAID decodes symbol code lengths up to 8 bits, which covers the 256
  directory entries, and a larger SBSYMCODELEN is not refused.
- aux_bank0, aux_bank1 and aux_bank3 hold no contexts, and refinement contexts
  share the generic banks.

Known differences
-----------------

The reference model differs from the RTL in the following cases, and the RTL's
behaviour given in this specification and in *logbook-jbd interface* is the
specification:

- The model places new symbols from entry SDNUMINSYMS, and the RTL after all
  entries in use.
- After a dictionary overflow the model keeps the entries decoded before it,
  and the RTL restores the store and directory.
- After a text-region error the model draws every instance decoded before the
  error and leaves out the REPLACE fill, while the RTL fills the region before
  its first segment and drops the instances not yet emitted.
- The model refuses MMR only for generic regions, and it does not refuse a
  refinement template field of 2 or 3.
