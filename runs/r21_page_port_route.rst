Page port placement carried to the detailed route
=================================================

Run r21 is a clean checkout of commit 1c4a5bf (the flow with r20's page port
placement, flow/pins.tcl and flow/pre_place.tcl) into an empty build folder
on a new machine, with ``make flow-<stage> FLOW_CORES=10`` stage by stage
and the detailed route on 14 threads, then on 8 (see below).

Timing by stage
---------------

SS, func mode, the flow's own reports (both corners loaded; placement
parasitics and ideal clocks up to detailed placement, propagated clocks and
placement parasitics after the tree, global-route parasitics at global
route). r19 ran r15's flow, the same RTL and settings without the page port
change.

.. list-table::
   :header-rows: 1

   * - Point
     - r21
     - r19
   * - placement repair, end
     - -65.3 ps (TNS -4.99 ns, 483 endpoints), worst u_context_store
       ctx_wdata[18]
     - -127.1 ps (TNS -12.16 ns, 1,064)
   * - after the tree, before its repair
     - -114.4 ps
     - (not recorded)
   * - after the tree's repair
     - -26.2 ps setup (TNS -0.38 ns, 560 endpoints under the 30 ps
       margin), worst ctx_bank0 addr_in[5]; hold +3.9 ps with 8,522 hold
       buffers
     - -87.3 ps setup, +6.4 ps hold with 7,330 hold buffers
   * - global route repair, end
     - -19.7 ps setup (TNS -0.35 ns, 1,209 endpoints under the margin),
       worst u_compositor fifo_entry[570]; hold -7.5 ps at
       u_page_engine read_data_valid after 935 buffers (RSZ-0064)
     - r15: -72.6 ps (TNS -6.21 ns, 2,144), 510 hold buffers

Global routing used 21.19% of the resources on M2 to M7 without overflow
(M2 30.3%, M3 37.7%, M4 20.5%, M5 23.6%, M6 15.3%, M7 7.3%), against 21.06%
in r15; total wire length 1,710,758 um over 148,313 nets.

Clock tree (scripts/clock_report.tcl on 4_cts.odb, SS, placement estimate
of the wires): clk_core registers 445.4 to 630.1 ps, mean 485.1 ps, skew
184.7 ps over 15,521 sinks (gated 445.4 to 511.4 ps, ungated 475.7 to
630.1 ps); macros mean 524.0 ps; the seven clock gates 242.1 to 387.1 ps;
clk_reg 106.8 to 111.1 ps (skew 4.3 ps). On the 100 worst setup pairs the
launch's late minus the capture's early arrival less the common-path credit
averaged 110.6 ps (at most 236.8), of which 45.0 ps is the derate on about
17 unshared stages.

Stage times and memory
----------------------

Elapsed time and peak resident memory (``/usr/bin/time -v`` around each
make target; nothing else heavy ran beside the flow).

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - Peak memory
     - r19
   * - synthesis
     - 5.0 min
     - 1.0 GB
     - 8.2 min
   * - floorplan, macros, taps, grid
     - 1.6 min
     - 1.4 GB
     - 2.7 min
   * - global placement with the scan stitch
     - 7.4 min
     - 2.4 GB
     - 13.6 min
   * - resize and repair, detailed placement
     - 20.8 min
     - 1.8 GB
     - 40.4 min
   * - clock tree and its repair
     - 20.3 min
     - 3.9 GB
     - 37.2 min
   * - global route and its repair
     - 30.2 min
     - 6.2 GB
     - 41.5 min

This machine ran the same stages 1.4 to 1.9 times faster than r19's.

Detailed route: killed for memory in its stubborn-tiles pass
------------------------------------------------------------

The router ran the same passes on 14 and on 8 threads (violations after
each pass; elapsed time on 14 and on 8 threads; resident memory between
passes 34.3 to 36.2 GB on either):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - 14 threads
     - 8 threads
   * - 0 (after 4 min of pin access)
     - 45,513
     - 14.9 min, peak 40.2 GB
     - 27.6 min, peak 38.6 GB
   * - 1
     - 5,378
     - 16.9 min, peak 41.3 GB
     - 28.2 min, peak 39.2 GB
   * - 2
     - 3,458
     - 7.9 min
     - 13.5 min
   * - 3
     - 155
     - 3.9 min
     - 6.5 min
   * - 4
     - 55
     - 1.0 min
     - 1.2 min
   * - 5 to 7 (guide tiles)
     - 20, 19, 19
     - 0.6 min
     - 0.6 min
   * - 8 (stubborn tiles)
     - (not finished)
     - 49.0 GB at 70%, killed
     - 49.0 GB, killed

Both times the kernel's out-of-memory killer stopped the router in pass 8,
the stubborn-tiles pass, whose workers cover larger regions: its memory
rose from 37 to 49 GB within two minutes whatever the thread count, so
fewer threads do not cure it. r19 (r15's placement) converged to 0 after
29 passes at a peak of 42.0 GB.

The router's report after pass 5 lists 20 violations, all M3 spacing
between VSS and a signal net, each marker 18 nm wide and 14 nm tall,
between a signal wire's end and a supply stack's M3 pad. They
lie on 17 signal nets; 16 are nets of the scan-enable tree (SE pins of
SDFH flops in dense register groups, driven by repair_design's load_slew
and wire buffers), the last an AO32 output (_074283_).

Read on the global-route database at four of the markers: each lies
under or over a supply stack from an M2 rail to M9, whose M3 pad is a
wrong-way shape 486 nm wide and 34 nm tall across 14 of the vertical M3
tracks (VIA23 with 1 x 7 cuts, VIA34 with 1 x 6). The marker is the 14 nm
gap between that pad's long edge and the end of a vertical M3 signal wire
on one of those tracks (at 80.721 um, say, below the pad at y = 363.943
um), short of the 18 nm minimum. Wherever a signal needs M3 near a rail
under a stack, 14 tracks end at the pad.

To get a router database for the ECO's figures in this session, the route
ran a third time on 14 threads with ``DETAILED_ROUTE_END_ITERATION=8``,
meant to stop before the stubborn-tiles pass. The router counts that limit
inclusively: it ran the same passes 0 to 7 to the same 19 violations, began
pass 8, and was killed at 49.0 GB as before. The run has no router
database, so the ECO (with the changes below), its extraction and the
fresh-process reroute diagnostic did not run; ``-droute_end_iter 7`` stops
before pass 8.

Changes made beside the run
---------------------------

- flow/eco.tcl: every routed net's pins are kept before the repair, and a
  net whose pins changed without a changed cell on it (a buffer removed
  between two kept cells, a load moved to another net) loses its wires as
  well as the nets on new, resized or moved cells. Tried on the platform's
  gcd design's routed database: one load pin moved to a new net by hand,
  and the old net, with no changed cell on it, lost its wires.
- flow/eco.tcl: the global router of the ECO's process gets the flow's
  per-layer capacity adjustments (JBD_GRT_ADJUST), which live in the router
  and not in the database, before its incremental route.

The ECO's reroute
-----------------

On gcd (the platform's example design) the reroute recipe of flow/eco.tcl
and flow/eco_route.tcl behaves: ten buffers inserted on a routed database,
their nets' wires taken off, the incremental global route changed the
guides of 32 of the 443 nets that were there before, and a detailed route
in a new process ended its first pass at 18 violations against 63 for the
first pass of the full route, and reached 0 after four passes. A detailed route in a new process on the unchanged
routed database also reran its first pass over the whole die (as long as
the full route's, 4 violations), so the router of a new process reroutes
every worker's nets in its first pass in any case, keeping the existing
wires as its starting point. Why r19's reroute of this design reached 2.1
million violations at 30% is still open; the first test to make, on a
router database of this design, is a new-process route of the unchanged
database with ``-droute_end_iter 1``.

Floorplan trial: narrower stacks
--------------------------------

A clone with ``-max_columns 2`` on the M2-to-M9 stacks' connection in
flow/pdn.tcl ran synthesis and the floorplan (``make flow-floorplan``),
and the same database query read the stacks at three of the markers: VIA23
1 x 2 cuts (106 nm) and VIA34 1 x 2 (118 nm) in place of 1 x 7 and 1 x 6,
so each M3 pad covers 4 tracks instead of 14, with 22 nm to the wires of
the tracks beside it. The stack's V5 and V6 levels already have a single
cut (via5_6 1 x 1), so two cuts on V2 and V3 do not make those levels the
narrowest of the stack. Not judged yet: the route, the deck's DRC and the
ir check's drop. The flow is unchanged.

Next
----

- Cure the 19 M3 spacings at the supply stacks' pads so that the route
  converges before its stubborn-tiles pass: the narrower stacks above,
  judged by a route to pass 7 (``-droute_end_iter 7``), with the ir
  check's drop and the deck's DRC read again.
- Then the ECO and its reroute diagnostic on that router database.
