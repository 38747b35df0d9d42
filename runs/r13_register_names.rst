Synthesis that keeps the register names
=======================================

The sign-off's rtl check failed on every netlist of the frozen RTL (r10),
because synthesis renamed or merged registers, so that they had no partner
in the register-by-register comparison. This run changed synthesis only and
ran the check on the synthesized netlist (``signoff run signoff/jbd.toml
--only rtl -D stage=1_synth``, 2 threads). Placement and the later stages
were not run on the new netlist.

Causes
------

Three steps of synthesis took registers away from their RTL names:

- Small unpacked arrays with a write in every lane, such as the context
  store's ``drain_pending_entry`` (eight lanes of four bits), were collected
  as memories and widened into one word, so that their flops came out as
  ``drain_pending_entry[0][0]`` to ``[0][31]``.
- Equal flops were merged, such as the BIST collars' ``test_addr`` and the
  formers' ``last_context`` and ``last_x``, which left all but one RTL
  register without a flop.
- State machines were recoded (``row_state``, the region control's
  ``state``, ``fetch_state``).

Fix
---

flow/synth_names.tcl runs in the canonicalize step (SYNTH_CANONICALIZE_TCL)
and maps every written array to one flop word per element before the memory
passes can widen it, and sets keep on every flop so that equal flops stay
apart. SYNTH_ARGS gains -nofsm, so that state machines keep their encoding.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - rtl check
   * - stock (commit 3287ff7)
     - 128,703
     - 57,951.8
     - FAIL: 4,361 of 15,669 next states, 1,974 of 2,074 macro inputs (r10)
   * - arrays mapped
     - 129,383
     - 58,051.5
     - 4,394 of 15,792 next states, 1,997 macro inputs
   * - arrays mapped, flops kept
     - 132,635
     - 58,438.7
     - 1,093 of 15,869 next states, 32 macro inputs (recoded state machines)
   * - arrays mapped, flops kept, -nofsm
     - 133,072
     - 58,549.8
     - every item passes

Cells and area are synth_stat's. With the last setting the check reads::

    registers  15906 of 15907 registers' next states proved equal to the RTL
    macros     2074 of 2074 macro inputs proved equal to the RTL
    random     0 differences from the RTL in 64 random runs of 20000 cycles
    not a full proof: 1 of 49442 compare points rest on 20000 random cycles
    (u_page_path.u_page_engine.window_have[9])

and its only failing item is the pending row jbd:rtl, under which nothing
fails any more on this netlist. The row stays until a layout is built from
it. The check took 1,457 s.

Cost and open points
--------------------

The netlist has 500 more flops and 3.4% more cells (1.0% more area), most of
it from the kept flops. Timed at synthesis with ideal clocks and no wires
(OpenSTA, slow libraries, the flow SDC), the stock netlist's worst path ran
from the BIST select through a merged collar flop with 99 loads into
sym_bank0's write data; with the flops kept each collar drives its own net.
That is no placed timing, which has not been measured. Since the core is
sized from the synthesized area at 53%, the outline given at RTL freeze will
grow by about half a percent on each side once the flow runs on this
netlist, and the chains will hold about 500 more flops.
