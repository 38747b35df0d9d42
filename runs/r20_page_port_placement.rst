Page port placement trial
=========================

Cause
-----

At r19's placement (placement parasitics, ideal clocks, SS) the page port
had three of the block's worst paths:

.. list-table::
   :header-rows: 1

   * - Path
     - r19
     - r20
   * - port reset stage to pm_wr_valid
     - -116.9 ps
     - +88.7 ps
   * - port reset stage to pm_rdata_ready
     - -84.7 ps
     - +94.6 ps
   * - port reset stage or register to pm_rreq_valid
     - +40.4 ps
     - +131.4 ps
   * - pm_wr_ready to the write request's output registers
     - -67.5 ps (out_data[22])
     - +67.2 ps (out_data[127])
   * - worst page-port input
     - -67.5 ps
     - +22.6 ps (pm_rreq_ready)

The placed database showed why. Each masked output (pm_wr_valid,
pm_rreq_valid, pm_rdata_ready) is a NOR2 of the port reset's mask and one
register. The mask's stages sat at the north strip (flow/pre_place.tcl),
but the registers, pulled by their loads inside the block, were 110 to 140
um south: u_write_request/out_valid at (46.9, 250.9), read_data_ready at
(125.3, 233.0), u_read_request/out_valid at (58.2, 254.7), and two of the
NOR2s beside them, so the mask ran down to the gate and the output ran back
up within the port's 0.36 ns. pm_wr_ready, which enables all 156 output
registers of the write request, was placed at x = 96 um, and those
registers at x = 11 to 55 um; the address pins (x = 86 to 105 um) were 40
to 50 um from their registers as well.

Change
------

- flow/pins.tcl: the write request's pins in one ordered group,
  pm_wr_data[0..63], pm_wr_valid, pm_wr_ready, pm_wr_addr, pm_wr_data[64..127].
  The group landed at x = 26.8 to 41.9 um, pm_wr_ready at 33.0 um, amid its
  registers (x = 23 to 56 um).
- flow/pre_place.tcl: each masked output's gate and the register behind it
  are fixed beside its pin, 6 um below the core's top edge, before global
  placement; post_resize.tcl releases them to legalization with the stages.

Run
---

A clone with the change took r19's synthesis (stamp reused) and ran
``make flow-place FLOW_CORES=4`` beside r19's detailed route. Paths read by
a report script on 3_5_place_dp.odb of each run with the placement SDC.

- Placement repair (end of 3_4): -65.3 ps, start TNS -4.99 ns, 483
  violating endpoints, worst ``u_context_store/ctx_wdata[18]``; r19: -127.1
  ps, -12.16 ns, 1,064 endpoints, worst at a line buffer's write data.
- After detailed placement: WNS -98.8 ps, TNS -13.91 ns; r19 -127.6 ps,
  -46.00 ns.
- Stage times: global placement 12.7 min, resize and repair 52.4 min (on 4
  threads beside the router on 14; r19 37.8 min).

Adopted in the flow (commit of this record). Not yet carried past placement:
the tree, routes, ECO and sign-off of the changed placement are for the next
whole run. The context store's drain to ctx_wdata is now the worst path at
placement.
