Bench on the netlist view of the RTL
====================================

The sign-off mutant check first runs every bench run on the RTL as Yosys
reads it (read_slang, proc, flatten, written back as Verilog). Every run
failed there while all ten passed on the RTL::

    ERROR mutants      0 of 1 items passed, 142 s
        error run: with no mutant on, run test=workload of jbd_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL: case workload:
        1582 page words differ from the expected page

Cause
-----

Replacing one unit at a time by its Yosys view pinned the difference on
jbd_context_store, and a random co-simulation of the unit against its own
view (200,000 cycles) found the first mismatch on aux_wdata in cycle 8.
The unit wrote single states into a buffer word with a dynamic part-select
on the left-hand side (``word[{address, 3'b000} +: 8] = state``). Yosys
writes that as a part-select of the 8-bit source at a negative base, which
Verilator evaluates as zero, so the written state was lost in the view.

Fix
---

The three writes now clear the slot with a shifted mask and OR in the
shifted state. The co-simulation then ran 200,000 cycles without a
mismatch.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench on the RTL
     - 10 of 10 runs pass
     - 10 of 10 runs pass
   * - Bench on the Yosys view
     - 0 of 10 runs pass
     - 10 of 10 runs pass
   * - Mutants
     - not run
     - passes, 4 survivors listed in the record of the run
