=====================
logbook-jbd interface
=====================

This document gives what you see at the ports and registers of logbook-jbd,
fully enough to verify the block from outside. Pixels are 1 for black, and in
every pixel vector bit i is the pixel at x0 + i, which makes the least
significant bit the leftmost pixel. Page word addresses count 128-bit words,
and page pixel (x, y) is bit x mod 128 of word (PAGE_BASE + y × PAGE_STRIDE +
floor(x / 128)) mod 2\ :sup:`28`.

Ports
=====

Every port except the test pins is used in functional mode. A transfer on a
valid/ready channel takes place at a rising edge of its clock at which valid
and ready are both high.

Page memory (north edge)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 48

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - pm_rreq_valid
     - output
     - 1
     - clk_core
     - a read request is offered
   * - pm_rreq_ready
     - input
     - 1
     - clk_core
     - the fabric takes the read request
   * - pm_rreq_addr
     - output
     - 28
     - clk_core
     - word address of the read
   * - pm_rdata_valid
     - input
     - 1
     - clk_core
     - read data is offered
   * - pm_rdata_ready
     - output
     - 1
     - clk_core
     - the block takes read data, high whenever the core is out of reset
   * - pm_rdata
     - input
     - 128
     - clk_core
     - read data, one beat for each read, in request order
   * - pm_wr_valid
     - output
     - 1
     - clk_core
     - a write is offered
   * - pm_wr_ready
     - input
     - 1
     - clk_core
     - the fabric takes the write
   * - pm_wr_addr
     - output
     - 28
     - clk_core
     - word address of the write
   * - pm_wr_data
     - output
     - 128
     - clk_core
     - the whole word to be written

Code stream (west edge)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 48

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - cs_tvalid
     - input
     - 1
     - clk_core
     - a beat is offered
   * - cs_tready
     - output
     - 1
     - clk_core
     - the block takes the beat
   * - cs_tdata
     - input
     - 64
     - clk_core
     - byte j of the beat in bits 8j+7 to 8j
   * - cs_tkeep
     - input
     - 8
     - clk_core
     - bytes of the beat that carry data
   * - cs_tlast
     - input
     - 1
     - clk_core
     - last beat of a region's data

Register port and interrupts (south edge)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 48

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - reg_req
     - input
     - 1
     - clk_reg
     - an access is requested
   * - reg_write
     - input
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - reg_addr
     - input
     - 12
     - clk_reg
     - byte address, a multiple of 4
   * - reg_wdata
     - input
     - 32
     - clk_reg
     - write data
   * - reg_ack
     - output
     - 1
     - clk_reg
     - the access completes in this cycle, high for one cycle
   * - reg_rdata
     - output
     - 32
     - clk_reg
     - read data, valid while reg_ack is high
   * - irq_done
     - output
     - 1
     - clk_reg
     - level, IRQ_STATUS[0] and IRQ_ENABLE[0]
   * - irq_error
     - output
     - 1
     - clk_reg
     - level, IRQ_STATUS[1] and IRQ_ENABLE[1]

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 48

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - clk_core
     - input
     - 1
     - 
     - core clock, 900 MHz (east edge)
   * - rst_core_n
     - input
     - 1
     - asynchronous
     - core reset, active low (east edge)
   * - clk_reg
     - input
     - 1
     - 
     - register clock, 250 MHz, asynchronous to clk_core (south edge)
   * - rst_reg_n
     - input
     - 1
     - asynchronous
     - register-domain reset, active low (south edge)
   * - scan_en
     - input
     - 1
     - shift mode
     - scan shift, 0 in functional use
   * - test_mode
     - input
     - 1
     - shift mode
     - test mode, 0 in functional use
   * - scan_in
     - input
     - 12
     - shift mode
     - chain inputs
   * - scan_out
     - output
     - 12
     - shift mode
     - chain outputs

Page-memory protocol
====================

Read requests, read data and writes travel on three independent channels, and
at most one read and one write are accepted in a cycle. A request holds its
address and data until it is taken, except at a core reset, when the block
drops valid without a transfer. At most 16 reads are outstanding, counted from
the acceptance of the request to the acceptance of its data. Read data returns
in request order.

The block never has a read and a write of one word outstanding together. A
read of a word whose read-modify-write is in flight (read issued, write not yet
accepted) waits until that write is accepted, and a write of a word is offered
only after the read data of that word has been taken. Two symbols that share
a page word therefore both reach it, in the order of the text region's
instances. Requests to different words can be accepted in any order, and the
block does not depend on it.

The words that a region touches are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Page accesses
   * - generic
     - every word that holds a pixel of the region's rectangle, row by row,
       once a row. A word is read first unless the page operator is REPLACE
       and the region covers the whole word. Pixels of a word outside the
       region are written back as they were read.
   * - refinement
     - the same writes, and reads of the reference rows. Reference row r is
       page row y + GRREFERENCEDY + r, where y is the region's page row, and
       its columns are shifted by GRREFERENCEDX. A reference pixel above or
       left of the page, or in a word at or beyond PAGE_STRIDE, reads as 0
       without a request. Rows below the page are read like any other.
       Reference rows are requested at most two rows ahead of the refined
       row. Every reference pixel outside the region's rectangle is 0.
   * - symbol dictionary
     - none
   * - text region
     - with page operator REPLACE, first a fill of the region's rectangle with
       SBDEFPIXEL, then the read-modify-writes of the symbol rows, each
       clipped to the rectangle, then the write-back of the strip cache

irq_done means that every write of the region has been accepted. After an
error, the writes accepted until then stay in the page, and the region's
rectangle must be taken as damaged. Up to two writes that the block had
already handed to the port when the error was raised stay offered until the
fabric takes them, so they can be accepted after irq_error has risen. They lie
within the region's rectangle. The block takes and drops the read data
still owed for the aborted region and offers no new read until all of it has
returned.

After rst_core_n is released, the block takes and discards read data for a
drain window of 256 clk_core cycles and offers its first read 257 cycles after
the reset ends. The fabric must therefore return every read within 200
cycles, as *logbook-jbd integration notes* requires.

Code-stream protocol
====================

Each region's data arrives as one packet, whose last beat has cs_tlast high.
Byte 8k+j of the packet is in cs_tdata[8j+7:8j] of beat k. Every beat but the
last has cs_tkeep 0xFF, and the last keeps its low n bytes (cs_tkeep 0x01,
0x03 and so on to 0xFF). Other cs_tkeep patterns are not supported. Within a
byte, the Huffman decoder reads the most significant bit first. The first
stream-skip bits of the packet (REGION_CONTROL[22:20]) are skipped. The skip
applies to the byte feed of an arithmetic-coded region as well, so you set
the field to 0 for those regions.

The block can take beats of the next packet before its START, into an input
FIFO of 8 beats, and then holds cs_tready low until the region takes them. An
arithmetic-coded region that needs bytes after its last kept byte reads 0xFF,
as T.88, Annex E, prescribes, and raises no error. A Huffman-coded region
stops with error 0x14 when its stream ends before a value or inside the range
bits of one, and with 0x12 when it ends inside a code.

Packet boundaries are kept as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - What happens to the stream
   * - region done, or failed after START was accepted
     - done or error is reported at once, and the rest of the packet is then
       discarded through its cs_tlast beat, or nothing if that beat was
       already taken, also when it was taken in the cycle of the request
   * - region refused at START (codes 0x01 to 0x0B)
     - nothing is taken, and the packet stays at the port for STREAM_FLUSH or
       a corrected START
   * - STREAM_FLUSH while idle
     - beats are discarded in stream order through the first cs_tlast beat,
       which can be a beat already in the FIFO, and STATUS[3] is high until
       that beat is discarded
   * - START while a discard or flush is in progress
     - the region is accepted, STATUS.busy is high while it waits, and it
       begins with the beat after the discarded cs_tlast beat
   * - START and STREAM_FLUSH in one write, while idle
     - the flush is done first, and the region then begins with the beat
       after the flushed cs_tlast beat
   * - STREAM_FLUSH while a discard is in progress
     - the flush ends at the same cs_tlast beat as the discard
   * - core reset
     - the FIFO, which can hold beats of the packet after the interrupted
       region's, is emptied. The rest of the packet that was being sent at
       the reset stays at the port until STREAM_FLUSH removes it.

Register protocol
=================

The host holds reg_req, reg_write, reg_addr and reg_wdata stable until the
cycle in which reg_ack is high, and that cycle completes the transfer, with
reg_rdata valid for a read. reg_ack is high for exactly one cycle for each
transfer, and the host may start the next transfer in the following cycle.
With the core out of reset and the clocks at 900 and 250 MHz, reg_ack is high
at the fifth or sixth rising clk_reg edge after the first edge at which
reg_req is high, and at the sixth or seventh when the transfer starts in the
cycle after the previous reg_ack. A register other than TABLE gives the lower
count. The count depends on the phase of the two clocks, so the host waits
for reg_ack. No register has a side effect on a read, except that a refused
TABLE read sets STATUS[4]. Reserved bits, addresses outside the map and
addresses that are not a multiple of 4 read 0 and ignore writes.

Resets
======

Both reset inputs are asynchronous and active low, and each is taken on an
edge of its own clock through a synchronizer of three flops. The clock must
run during reset, and the input must stay low for at least 4 cycles of its
clock. rst_reg_n also passes a synchronizer of three flops on clk_core, which
clears the register bridge's mark of a write waiting to be applied again, so
clk_core must run while rst_reg_n is low as well. The logic enters reset on
the third or fourth rising edge after the input falls and leaves it on the
third or fourth rising edge after the input rises, depending on when the first
flop resolves. The outputs pm_rreq_valid, pm_wr_valid, pm_rdata_ready and
cs_tready are masked by a synchronizer of two flops of their own, so they fall
on the second or third rising edge, never after the logic has entered reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - While the core is in reset
     - After the core leaves reset
   * - cs_tready
     - 0
     - rises when the FIFO can take a beat
   * - pm_rreq_valid
     - 0
     - no read until the drain window has ended (`Page-memory protocol`_)
   * - pm_wr_valid
     - 0
     - writes only for a region started after the reset
   * - pm_rdata_ready
     - 0
     - 1, with data discarded during the drain window
   * - reg_req
     - an access that the core answered before its reset can still complete
       within the window below, and any other waits without reg_ack
     - completes against the reset registers
   * - irq_done, irq_error
     - fall, because IRQ_STATUS is cleared
     - follow IRQ_STATUS and IRQ_ENABLE

An access that the core answered before its reset can still complete with
reg_ack rising up to 3 clk_core cycles plus 3 clk_reg cycles after rst_core_n
falls (15.4 ns at 900 and 250 MHz). In this window and in the rules that
follow, the time of reg_ack is that of its rise, one clk_reg cycle before the
edge at which the host takes it. A read completed in that window returns the
value from before the reset. A write whose reg_ack rises after rst_core_n
falls is applied again after the reset, and so can be one whose reg_ack rose
up to 2 clk_core cycles before the fall. After the window an access waits
without reg_ack while the core is in reset and completes against the reset
registers, so a write still in flight is applied after the reset. A core reset
clears every register, empties the dictionary store and directory, aborts a
region or BIST run, and loses page writes not yet accepted.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - While the register domain is in reset
     - After it leaves reset
   * - reg_ack
     - 0, and a request is not taken. The bridge's mark of a write waiting
       to be applied again after a core reset is cleared.
     - the first request completes normally
   * - irq_done, irq_error
     - 0 from the first clk_reg edge after the domain enters reset
     - follow IRQ_STATUS and IRQ_ENABLE again from the first clk_reg edge
       after the domain leaves reset
   * - core ports
     - unaffected, decoding continues
     - unaffected

An access in progress when the register domain enters reset is carried out
at most once, and its reg_ack is lost.

Register map
============

Registers are 32 bits wide at byte addresses, and reset to 0 unless the table
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - reads 0x4A424432
   * - 0x004
     - CONTROL
     - WO, reads 0
     - [0] START, [1] STREAM_FLUSH, [2] BIST_START, [3] DICTIONARY_CLEAR
   * - 0x008
     - STATUS
     - RO
     - [0] busy, [1] done, [2] error, [3] stream flush in progress, [4] table
       access refused, [5] BIST busy, [6] BIST done, [7] BIST fail (any),
       [15:8] error code
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - [0] done, [1] error
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [0] done, [1] error
   * - 0x014
     - DICTIONARY_STATUS
     - RO
     - [8:0] directory entries used, [26:16] store words used
   * - 0x018
     - LINE_CYCLES
     - RO
     - [15:0] most core cycles that one row took in the last generic or
       refinement region, saturating at 0xFFFF
   * - 0x01C
     - REGION_CYCLES
     - RO
     - [31:0] core cycles from the accepted START of the last region to its
       done or error, context clearing included, saturating at 0xFFFFFFFF. A
       dictionary stopped by SDNUMINSYMS and a text region with
       SBNUMINSTANCES 0 end without waiting for context clearing.
   * - 0x020
     - BIST_STATUS
     - RO
     - [0] busy, [1] done, [2] fail (any)
   * - 0x024
     - BIST_FAIL
     - RO
     - [23:0] fail flag of each macro, in the order below
   * - 0x028
     - BIST_CYCLES
     - RO
     - [15:0] core cycles of the last BIST run
   * - 0x040
     - REGION_CONTROL
     - RW
     - region type and flags, below
   * - 0x044
     - REGION_SIZE
     - RW
     - [15:0] width, [31:16] height
   * - 0x048
     - REGION_POSITION
     - RW
     - [15:0] x, [31:16] y of the region on the page
   * - 0x04C
     - PAGE_BASE
     - RW
     - [27:0] word address of page pixel (0,0)
   * - 0x050
     - PAGE_STRIDE
     - RW
     - [15:0] words per page row
   * - 0x054
     - AT_0
     - RW
     - [7:0] A1 dx, [15:8] A1 dy, [23:16] A2 dx, [31:24] A2 dy, in two's
       complement. For a refinement region A1 is GRAT1 (refined image) and A2
       is GRAT2 (reference).
   * - 0x058
     - AT_1
     - RW
     - [7:0] A3 dx, [15:8] A3 dy, [23:16] A4 dx, [31:24] A4 dy
   * - 0x05C
     - REFERENCE_OFFSET
     - RW
     - [15:0] GRREFERENCEDX, [31:16] GRREFERENCEDY, in two's complement
   * - 0x060
     - SYMBOL_COUNT
     - RW
     - [15:0] SDNUMNEWSYMS, [31:16] SDNUMEXSYMS
   * - 0x064
     - INPUT_SYMBOLS
     - RW
     - [8:0] SDNUMINSYMS, the directory entries before this dictionary
   * - 0x068
     - INSTANCES
     - RW
     - [31:0] SBNUMINSTANCES
   * - 0x06C
     - TEXT_PARAMS
     - RW
     - [4:0] SBDSOFFSET (5-bit two's complement), [12:8] SBSYMCODELEN,
       [24:16] SBNUMSYMS
   * - 0x070
     - HUFFMAN_TABLES
     - RW
     - word addresses in the table memory: [7:0] SBHUFFFS table, [15:8]
       SBHUFFDS table, [23:16] SBHUFFDT table, [31:24] symbol-ID table
   * - 0x400 to 0x7FC
     - TABLE
     - RW
     - Huffman table memory word (address - 0x400) / 4

.. list-table:: REGION_CONTROL (0x040)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 1:0
     - region type: 0 generic, 1 refinement, 2 symbol dictionary, 3 text
   * - 3:2
     - GBTEMPLATE, GRTEMPLATE or SDTEMPLATE
   * - 4
     - TPGDON or TPGRON
   * - 5
     - MMR
   * - 6
     - SDHUFF or SBHUFF
   * - 7
     - SDREFAGG or SBREFINE
   * - 8
     - TRANSPOSED
   * - 10:9
     - REFCORNER
   * - 13:11
     - SBCOMBOP
   * - 14
     - SBDEFPIXEL
   * - 16:15
     - LOGSBSTRIPS
   * - 19:17
     - page combination operator
   * - 22:20
     - stream skip bits

Combination operators, in SBCOMBOP and the page operator, are 0 OR, 1 AND, 2
XOR, 3 XNOR and 4 REPLACE.

.. list-table:: BIST_FAIL bit order (0x024)
   :header-rows: 1

   * - Bits
     - Macros
   * - 7:0
     - ctx_bank0 to 7
   * - 11:8
     - aux_bank0 to 3
   * - 17:12
     - line0 to 5
   * - 21:18
     - sym_bank0 to 3
   * - 22
     - sym_dir
   * - 23
     - huff_table

Each region type reads only some of the parameter registers:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region type
     - Registers read
   * - generic
     - REGION_CONTROL, REGION_SIZE, REGION_POSITION, PAGE_BASE, PAGE_STRIDE,
       AT_0 and AT_1 (A2 to A4 for template 0 only)
   * - refinement
     - the same, with AT_0 as GRAT1 and GRAT2 (template 0 only), and
       REFERENCE_OFFSET
   * - symbol dictionary
     - REGION_CONTROL, AT_0, AT_1, SYMBOL_COUNT, INPUT_SYMBOLS
   * - text
     - REGION_CONTROL, REGION_SIZE, REGION_POSITION, PAGE_BASE, PAGE_STRIDE,
       INSTANCES, TEXT_PARAMS, HUFFMAN_TABLES (with SBHUFF 1)

Dictionaries and text regions
-----------------------------

A symbol dictionary appends its new symbols to the directory after the entries
already in use, and SDNUMINSYMS larger than the entries in use stops it with
0x13. When its export flags have been decoded, the directory is rewritten in
place with the exported symbols (T.88, 6.5.10) from entry 0 in export order.
The flags cover entries 0 to SDNUMINSYMS - 1 and then the new symbols, and
entries from SDNUMINSYMS up to the first new symbol are dropped. SDNUMEXSYMS
is not checked. Store words are neither moved nor reclaimed at export, so
DICTIONARY_STATUS then gives the entries in use and every store word taken
since the last DICTIONARY_CLEAR or core reset. An error or abort before export
leaves the store and directory as they were before the dictionary, and one
during export leaves them empty. DICTIONARY_CLEAR empties the store and the
directory.

A text region's symbol ID i is directory entry i, and an ID at or beyond the
smaller of SBNUMSYMS and the entries in use stops the region with 0x13. IAID
decodes SBSYMCODELEN up to 8. The region ends with its SBNUMINSTANCES-th
instance, and the final out-of-band value of the last strip is not read. With
SBNUMINSTANCES 0 no symbol is drawn, and a region whose page operator is
REPLACE is still filled. S and T are kept to 32 bits, and a symbol's position
is taken from their low 17 bits as two's-complement region coordinates, with
every symbol row clipped to the region. After an error, the instances already
emitted stay in the page and those not yet emitted are dropped.

Commands and status
-------------------

START is taken when the block is idle and BIST is not running. A START that
is taken clears STATUS.done, STATUS.error, the error code and STATUS[4], also
when the region is then refused, and it sets STATUS.busy until the region
ends. The end sets done or error, with the code, and sets the matching
IRQ_STATUS bit. A region refused at START
sets error at once. A write of 1 to an IRQ_STATUS bit clears it, and an event
in the same cycle leaves the bit set, so that no event is lost.

STREAM_FLUSH and DICTIONARY_CLEAR are ignored while busy and taken while BIST
runs. BIST_START is ignored while busy, while BIST runs and while test_mode is
high. When START and BIST_START come in one write, BIST_START is dropped. When
START and STREAM_FLUSH come in one write, the flush is done first, and when
START and DICTIONARY_CLEAR come in one write, the clear is done first. BIST
raises no interrupt, and you poll BIST_STATUS instead. BIST_FAIL and the BIST
done and fail flags are cleared when BIST starts.

LINE_CYCLES counts generic and refinement regions only. It is cleared only
when an accepted generic or refinement region begins decoding, so a refused
START leaves it unchanged. The count of a region's first row runs from the end
of context clearing, and that of every other row from the end of the row
before, to the row's own end. A row ends with its last decision, or for a
typical row with the end of its copy, and its count includes its SLTP decision
and stalls. REGION_CYCLES also counts a region refused at START.

A write to a parameter register (0x040 to 0x070) while STATUS.busy is high is
dropped without a flag, and the running region keeps its parameters.

Huffman table line
==================

Firmware builds every table that a Huffman-coded text region uses, including
the symbol-ID table, in the table memory of 256 words, one line a word.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15:0
     - code, right-aligned in PREFLEN bits, whose top bit is the first bit of
       the stream
   * - 20:16
     - PREFLEN, where 0 marks an unused line that is skipped
   * - 26:21
     - RANGELEN, 0 to 32
   * - 27
     - lower-range line, whose value is RANGELOW minus the offset
   * - 28
     - out-of-band line
   * - 29
     - RANGELOW follows in the next word, in two's complement
   * - 30
     - not used by the decoder, stored as written (write 0)
   * - 31
     - last line of the table

When bit 29 is 0, RANGELOW is the line's index within its table, counting
lines and not words, which suits the symbol-ID table. A table is the run of
lines from its base word to the line with bit 31 set, and a table that runs
past word 255 continues at word 0. A line with PREFLEN above 16 never matches,
and a walk that finds no match within 256 words stops the region with 0x12.
The symbol-ID table takes one word for each of SBNUMSYMS symbols, and it must
fit in the 256 words together with the SBHUFFFS, SBHUFFDS and SBHUFFDT tables.

Error codes
===========

Codes 0x01 to 0x0B are found at START and consume no stream data. When
several settings are refused, the lowest code is reported. The AT check
(0x02) applies to generic regions and dictionaries, and the size and operator
checks (0x08 and 0x09) to every region type except dictionaries. Codes 0x04
and 0x05 apply to dictionaries, 0x03 and 0x0B to refinement regions, and 0x06,
0x07 and 0x0A to text regions. A region ignores the fields and AT positions
that it does not read. The other codes arise while decoding, and an
arithmetic-coded region never raises 0x14.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Cause
   * - 0x01
     - MMR is set
   * - 0x02
     - generic AT position with dy < -5, dy > 0, dy = 0 and dx >= 0, or
       dx outside -127 to 127
   * - 0x03
     - GRAT1 outside refined rows y-1 to y, GRAT2 outside reference rows y-1
       to y+1, or dx outside -127 to 127
   * - 0x04
     - SDHUFF is 1
   * - 0x05
     - SDREFAGG is 1
   * - 0x06
     - SBREFINE is 1
   * - 0x07
     - TRANSPOSED is 1
   * - 0x08
     - width or height 0, or width above 16,384
   * - 0x09
     - operator code above 4
   * - 0x0A
     - text-region composition not supported (the page operator is not
       REPLACE and not equal to SBCOMBOP in OR or XOR with SBDEFPIXEL 0, or
       in AND with SBDEFPIXEL 1)
   * - 0x0B
     - refinement region with a nonzero GRREFERENCEDX or GRREFERENCEDY (T.88,
       7.4.7.5 sets both to 0 for a refinement region segment)
   * - 0x10
     - dictionary overflow, a new symbol would need the 257th directory entry
       or the 1,025th store word
   * - 0x11
     - symbol width or height outside 1 to 1,024
   * - 0x12
     - Huffman code that matches no table line
   * - 0x13
     - SDNUMINSYMS larger than the entries in use, or a symbol ID at or beyond
       the smaller of SBNUMSYMS and the entries in use
   * - 0x14
     - stream of a Huffman-coded region ended before a value or inside its
       range bits
   * - 0x15
     - out-of-band value on IADH or IAEX, a height class past SDNUMNEWSYMS,
       or an export run that is negative or passes the last symbol

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - page word
     - a read or update of a word whose read-modify-write is in flight
     - the read waits until the write is accepted, and the word ends with
       every update in instance order
   * - different page words
     - reads and writes of the port
     - the order is free
   * - context word
     - a decision whose word has a pending write-back, or whose context was
       updated by one of the three decisions before it
     - the decision sees the most recent update, from the bypass or the
       write-back buffer, and only the line cycles show the difference
   * - line buffer
     - decoder and page engine
     - the decoder goes first and the page engine waits for a free cycle, and
       a buffer being filled with a reference row belongs to the fetch alone
   * - symbol store
     - dictionary writes, text-region reads, DICTIONARY_CLEAR, BIST
     - one region at a time, DICTIONARY_CLEAR is ignored while busy, a core
       reset empties the store, and BIST overwrites it
   * - Huffman table
     - TABLE access while busy or while BIST runs
     - refused: a read returns 0, a write is dropped, and STATUS[4] stays set
       until the next START is taken
   * - parameter registers
     - a write while busy
     - dropped
   * - register port
     - an access while clk_core logic is in reset
     - one that the core answered before the reset can complete within the
       window given under `Resets`_, a read with the value from before the
       reset and a write applied again as given there. Any other waits
       without reg_ack and completes after the reset.
   * - register port
     - an access while clk_reg logic is in reset
     - not taken, and no reg_ack, and one in progress when the reset begins
       is carried out at most once
   * - region
     - START while busy or while BIST runs
     - ignored, and the status is unchanged
   * - BIST
     - BIST_START while busy, while BIST runs or with test_mode high
     - ignored
   * - region and BIST
     - START and BIST_START in one write
     - BIST_START is dropped
   * - code stream
     - STREAM_FLUSH while busy
     - ignored
   * - code stream
     - START while a discard or flush is in progress
     - accepted, and the region begins after the discarded packet
   * - IRQ_STATUS bit
     - a write of 1 and an event in the same cycle
     - the bit stays set
