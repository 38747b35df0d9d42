======================
logbook-jbd test guide
======================

logbook-jbd carries two test structures. Its flops form 12 mux-D scan chains,
which you load and unload with the SoC's ATPG patterns, and its 24 SRAM macros
are tested by a March C- memory BIST that firmware starts through the register
port. The files that you need for patterns and for the power-on self-test are
generated from the final database by ``make describe``. This guide explains
them, with the figures of the final database of run r29, the signed-off
layout.

Scan
====

Chains
------

Every flop of the block is a mux-D scan flop (SDFH) except the reset
synchronizer stages. In run r29 that is 15,605 flops, stitched by placement
into 12 chains from scan_in[i] to scan_out[i]. Every chain begins and ends on
clk_core, the clock that times the scan ports. The 87 flops of clk_reg sit in
the middle of chain 0, between two lockup latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock domains in shift order
     - Lockup latches
     - Stream inverted at scan_out
   * - 0
     - 1,300
     - clk_core 606, clk_reg 87, clk_core 607
     - 2
     - no
   * - 1, 3, 5, 6, 8 and 10
     - 1,300 each
     - clk_core
     - none
     - no
   * - 2, 4, 7, 9 and 11
     - 1,301 each
     - clk_core
     - none
     - yes

Each scan flop drives the next link from its inverting output (QN). A flop
therefore captures the bit that you shift in at scan_in, inverted once for
each flop ahead of it and for each inverter on the way, and a chain of odd
length returns its stream inverted. The order files give this inversion for
every flop, and your patterns must apply it. The scan shift simulation of run
r29 shifted a pattern through every chain of the final netlist and saw the
lengths and inversions of the table.

The lockup latches are DLLx1 cells, transparent while their clock is low.
Each is clocked by the domain that the chain leaves, so it holds that domain's
last bit through the high phase and the next domain's first flop samples it
with half a period of hold margin. A lockup latch takes no shift cycle.

.. list-table::
   :header-rows: 1

   * - Latch
     - Chain
     - Between positions
     - Clock
   * - scan_lockup_0_0
     - 0
     - 589 and 590
     - clk_core
   * - scan_lockup_0_1
     - 0
     - 676 and 677
     - clk_reg

Shift and capture
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - scan_en
     - 1
     - 0
   * - test_mode
     - 1
     - 1
   * - rst_core_n, rst_reg_n
     - 1
     - 1, or a pattern value that resets its domain directly
   * - clk_core
     - 100 MHz (10 ns period)
     - capture pulse
   * - clk_reg
     - 100 MHz (10 ns period), rising with clk_core
     - capture pulse

Loading every chain takes 1,301 shift cycles, which is 13.01 us at 100 MHz.
The shift constraints leave 4.0 ns of each 10 ns period outside the block on
scan_in and scan_out, counted from the mean clock arrival at the scan port
registers.

With test_mode high the clock gates are held open through their SE pins, so
every flop is clocked in shift and in capture. test_mode also bypasses the
reset synchronizers, so rst_core_n and rst_reg_n reach their domain's reset
directly. The macros are not in the chains, and their read data is undefined
in capture. Your ATPG tool must treat them as black boxes and mask the flops
that capture their read data.

Flops outside the chains
------------------------

The reset synchronizer stages stay plain flops. In test mode the bypass takes
their place, so a scanned stage could never be observed, and each
synchronizer keeps a plain flop with nothing in front of its first stage.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Job
   * - u_core_reset_sync/stage[0] to [2]
     - clk_core
     - reset of the core logic
   * - u_core_port_reset_sync/stage[0] and [1]
     - clk_core
     - mask of the page and stream port valids and readies
   * - u_reg_reset_sync/stage[0] to [2]
     - clk_reg
     - reset of the register domain
   * - u_reg_port_reset_sync/stage[0] to [2]
     - clk_core
     - clear of the register bridge's replay mark, from rst_reg_n

Memory BIST
===========

Starting a run
--------------

BIST runs in functional mode at 900 MHz with test_mode low. You start it with
a register write and poll for its end, because BIST raises no interrupt.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Access
     - Value
   * - 1
     - read STATUS (0x008)
     - repeat until bit 0 (busy) is 0, because BIST_START is ignored while
       a region runs
   * - 2
     - write CONTROL (0x004)
     - 0x4 (BIST_START). START (bit 0) must be 0 in the same write, or
       BIST_START is dropped.
   * - 3
     - read BIST_STATUS (0x020)
     - repeat until bit 1 (done) is 1. Bit 0 (busy) is 1 while the run lasts.
   * - 4
     - read BIST_FAIL (0x024)
     - 0 when every macro passes. Bit N is the flag of the macro in row N of
       the flag table.
   * - 5
     - read BIST_CYCLES (0x028)
     - 20,486 (0x5006)
   * - 6
     - reload the Huffman tables and write CONTROL with 0x8
       (DICTIONARY_CLEAR)
     - BIST overwrites every macro, so the tables, the dictionary and the
       contexts are lost.

While BIST runs, START and a second BIST_START are ignored and the TABLE
window is refused. A core reset aborts the run and clears the flags.

Algorithm and cycles
--------------------

All 24 macros run March C- in parallel with a solid background:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is ten
operations a word. The sequencer broadcasts one 11-bit address, and each
collar acts only on addresses below its macro's depth, so every macro sees the
whole algorithm in order.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - operations of a 2048-word macro
     - 10 × 2,048 = 20,480
   * - operations of a 256-word macro
     - 10 × 256 = 2,560
   * - run as BIST_CYCLES reads it
     - 1 start + 1 clear + 20,480 march + 4 drain = 20,486
   * - run as the testbench sees it, from the register write to done
     - 20,490 (run r29)
   * - power-on self-test budget
     - 45,000

The testbench figure includes the register port's crossing at both ends, so
it may differ from BIST_CYCLES by up to two register accesses.

Flags
-----

Each collar compares every bit of every word that it reads with the
background. A mismatch sets that macro's sticky flag in BIST_FAIL, and
BIST_STATUS bit 2 and STATUS bit 7 show the OR of all flags. A failing macro
does not stop the run, which still takes 20,486 cycles. No failing address or
bit is kept. The flags are cleared by the next BIST_START and by a core reset.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bit
     - Macro
     - Instance
     - Master
     - Words
   * - 0 to 7
     - ctx_bank0 to 7
     - ctx_bank0/u_macro to ctx_bank7/u_macro
     - fakeram7_2048x39
     - 2,048
   * - 8 to 11
     - aux_bank0 to 3
     - aux_bank0/u_macro to aux_bank3/u_macro
     - fakeram_256x128
     - 256
   * - 12 to 17
     - line0 to 5
     - line0/u_macro to line5/u_macro
     - fakeram_256x64
     - 256
   * - 18 to 21
     - sym_bank0 to 3
     - sym_bank0/u_macro to sym_bank3/u_macro
     - fakeram_256x128
     - 256
   * - 22
     - sym_dir
     - sym_dir/u_macro
     - fakeram7_256x34
     - 256
   * - 23
     - huff_table
     - huff_table/u_macro
     - fakeram7_256x32
     - 256

Gate-level run
--------------

The gate-level BIST run is part of the sign-off's gatesim check, which runs
the testbench's bist test on the final, routed netlist from three random
initial states and from all ones. Run r29 passed it. Every start gave
BIST_CYCLES 20,486, 20,490 cycles seen by the testbench and every flag clear.
The macros in that simulation are the project's overwrite models, not
silicon.

Generated files
===============

``make describe`` writes the descriptions of the final database
(``$(FLOW_RESULTS)/6_final.odb``) into build/handoff/scan and
build/handoff/bist. It takes the chain order that scripts/write_chains.tcl
traced (``FINAL_CHAINS``, traced afresh when the file is missing) and the
bench logs of a sign-off run (``BIST_BENCH``, by default those of
``make signoff``). To describe the results of another build folder (RUN
below), name its files::

    make describe FLOW_RESULTS=RUN/flow/results/asap7/jbd/base \
      FINAL_CHAINS=RUN/scripts/chains_final.txt \
      BIST_BENCH=RUN/signoff/jbd/bench

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - scan/summary.txt
     - one row a chain (ports, flops per clock, lockup latches, inversion at
       scan_out, clock domains in shift order), the lockup latches, the shift
       settings read from the shift constraints, the capture settings and
       the flops outside the chains
   * - scan/chain_00.txt to chain_11.txt
     - the chain's elements from scan_in outwards: position, kind, inversion,
       clock, master and instance name as the netlist spells it
   * - bist/summary.txt
     - the register sequence, the march as derived from the sequencer, the
       cycle counts and the testbench's figure against the budget
   * - bist/flags.txt
     - one row a BIST_FAIL bit: macro, instance, master, words and operations

Each file names the command and the inputs that produced it. The scripts
report their progress and stop with a FAIL line, writing nothing, in these
cases:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Script
     - Stops when
   * - describe_scan.tcl
     - - a line of the chain order cannot be read, or a chain is missing
       - an element is not in the database or is not a scan flop or latch
       - a link of the netlist does not come from the element listed before
         it
       - a clock pin does not trace to clk_core or clk_reg
       - a scan flop or lockup latch is on no chain
       - a flop outside the chains is not a reset synchronizer stage
       - the shift constraints lack a clock or a pin setting
   * - describe_bist.tcl
     - - a register address, CONTROL bit or status layout differs from the
         RTL that the script was written against
       - the sequencer's elements are not March C-
       - a collar is missing, drives a flag that is taken, or is deeper than
         the march
       - the bench run did not pass
       - BIST_CYCLES in the bench log differs from the count that the RTL
         gives, or the testbench's figure lies more than 52 cycles from it or
         over the budget
       - a macro of the database does not match its collar's depth and width

``make script-tests`` shows both scripts failing once, on a chain order with a
chain past the last (tests/cases/chains_bad) and on a bench log whose
BIST_CYCLES the RTL does not give (tests/cases/bist_bad).

Limits
======

Run r29 is signed off (SIGNOFF PASS): hold passes in shift mode at SS, TT
and FF (+2.0 ps at FF at worst), and no pin is over the slew limit. The
test_mode net is buffered.
