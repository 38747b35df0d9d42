Netlist checks on the global-routed frozen RTL
==============================================

The r09 global-route database of the frozen RTL (5_1_grt.odb, flow of commit
8ab7b31) stood in for the final netlist while the routing was being reworked.
Two kinds of check ran on it: the project's own netlist scripts, and three of
the sign-off's logic checks through ``signoff run signoff/jbd.toml --only
gatesim,equiv,rtl -D stage=5_1_grt -j 3``.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Time
   * - ``write_chains.tcl``
     - PASS: 15,203 of 15,203 scan flops on 12 chains of 1,266 and 1,267,
       0.07% off the mean
     - 7 s
   * - ``scan_shift_sim.sh``
     - PASS: every chain shifts its pattern through in 1,331 cycles, measured
       length and inversion as stitched
     - 6 min
   * - ``xprop_sim.sh`` (netlist written from the database)
     - PASS: no control output unknown over 400 core and 112 register cycles
       after reset
     - 1 min

Sign-off logic checks
---------------------

::

    PASS  equiv        6 of 6 items passed, 394 s
    PASS  gatesim      20 of 20 items passed, 1174 s
    FAIL  rtl          4 of 6 items passed, 2435 s
            fail registers: 5232 of 15715 registers' next states differ from the RTL: ...
            fail macros: 1974 of 2074 macro inputs differ from the RTL: ...
            note: 516 registers of the RTL have no partner: ...
            note: 87 registers of the final netlist have no partner: ...

equiv (the netlist against the synthesized one) and gatesim (the bench on the
synthesized and on this netlist, from three random starts and from all ones)
pass. rtl fails. Its list of points (points.txt) reads 4,978 unmatched and
254 differing registers, 17 undecided ones and 1,974 unmatched macro inputs.
The unpartnered registers include whole unpacked arrays whose names the
synthesis front end changed: the context store's ``drain_pending_entry``,
four bits in each of eight lanes in the RTL (``[lane][bit]``), is
``drain_pending_entry[0][0]`` to ``[0][31]`` in the netlist, and the same holds
for ``drain_pending_bank`` and the generic former's ``row``. The registers that
these feed then count as unmatched or different.

The same check on the synthesized netlist alone (``-D stage=1_synth``, 1,776
s) fails the same way: 4,361 of 15,669 next states and the same 1,974 macro
inputs, 561 registers of the RTL and 130 of the netlist without a partner.
So the mismatch comes from synthesis, not from the layout steps.

Not settled by this run: whether any of the 254 differing registers is a real
difference, or all follow from the lost names. The bench passes on both
netlists, which argues against a functional change but does not prove it.
The next step is a synthesis that keeps each flop's RTL name (split the nets
and name every flop by its output wire ahead of the flop mapping), which
changes the synthesized netlist and so needs the whole flow again.
