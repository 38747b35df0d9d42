Final ECO and the release run
=============================

Run r24 adds one stage to the flow, the final ECO (flow/eco_final.tcl,
``make flow-eco-final``), between the route stage and the GDS, and is the
release run of release 1.0. Its build folder started as a copy of r23's
flow results; ``make flow-finish`` and ``make handoff`` on commit 2ad886e
reused every stage from synthesis to the route stage by its digest and ran
the final ECO and the GDS. The release run is ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` in a clean clone of commit 2def2c0
over that build folder, with an empty HOME: all ten flow stages were reused
by digest, then the own checks, the clock report, the hand-off views, the
whole sign-off and the run figures ran.

Causes read on r23's sign-off and the fixes
-------------------------------------------

Each miss of r23's sign-off was read on its database
(runs/r23_patches_and_flavours.rst, Sign-off):

* **FF hold, -4.8 ps on 7 endpoints.** The worst, fifo_count[12] to the
  compositor's s1_count[5], is a function path, not a scan input. Its
  capturing leaf buffer, clkbuf_leaf_106 of the compositor clock, hangs with
  seven others on a level-4 net that runs 100 um from its driver, and sees
  179 ps of input slew at FF (82 ps through the buffer and its wire). The
  flavour ECO of r23 had found the cure, the launching flop from LVT to
  RVT (-4.9 to +1.7 ps), and undone it because another endpoint moved
  from -5.00 to -5.01 ps: its rule let the worst hold slack move by no more
  than 0.01 ps. The final ECO lets the worst slack and the TNS over both
  corners move by 0.05 ps, which covers the clock pin load's effect on the
  neighbours, and also tries the capturing flop and, with the port
  registers' clock held where it was, the leaf buffers of both flops.
* **Slew, 4 pins at 0.3515 ns against 0.32 ns.** All four are loads of one
  net, _082194_, a NAND2x1 (RVT) driving a hold buffer and three AND2 gates
  up to 55 um away. The LVT twin brings the worst to 0.288 ns.
* **M3 corner spacing at (197.235, 315.690).** net4539's VIA23 ends its M3
  pad at y 315.689 with its corner 18 nm across and 2 nm below the corner
  of _001147_'s VIA34 pad; 20 nm are wanted corner to corner. The router's
  own rule checker (``drt::check_drc`` over the window) reports it on r23's
  final database. The M2 track below the jog is the VDD rail, so the jog
  cannot move down. The final ECO extends net4539's M3 by 18 nm up its own
  track, so that the pads run side by side at the 18 nm minimum spacing,
  outside the end-of-line windows (12.5 nm sideways); the same checker finds
  nothing around the edit afterwards.
* **M8.S.5 at (158.71, 319.74) and (158.71, 342.42).** Two VSS M8 straps
  end at line5's halo (x 158.62), and under each end the M8 pad of a VSS
  rail-to-mesh stack sits 75 nm below, where the deck wants 80 nm from an
  edge 80 to 120 nm long, the strap's end. The flow's grid (flow/pdn.tcl)
  keeps 75 nm between straps and pads on purpose, which the deck accepts
  along a strap; only the 80 nm end edges break it. The final ECO joins
  such a pad to its strap with M8 of the same net over the pad's width; it
  found these two and no pad of the other net near a strap's end.
* **Port-register clocks, 57.0 ps from the mean at FF** (55.6 allowed),
  on u_page_engine read_data_valid. Its leaf buffer (BUFx12f, SLVT) under
  an SLVT BUFx24 drives 14 registers over a net that adds 53.7 ps at FF.
  The final ECO tried faster flavours on the shared LVT buffers above it:
  the best reached 55.8 ps and took setup at SS from +4.9 to +1.1 ps, and
  was undone. Left open: the register needs a nearer leaf, at the tree.

What the final ECO changes
--------------------------

Only threshold flavours (R, L and SL cells have the same layout), two M8
fills on VSS and one 18 nm M3 extension; no cell is added or moved and no
other wire changes, which the stage checks before it writes. From its log
(build/flow/logs/asap7/jbd/base/5_4_eco_final.log), the flow's timing on the
reroute's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - setup WNS at SS
     - +4.9 ps
     - +4.9 ps
   * - hold WNS at SS
     - +4.3 ps
     - +4.3 ps
   * - setup WNS at FF
     - +175.9 ps
     - +175.9 ps
   * - hold WNS at FF
     - -4.8 ps (TNS -11.4 ps)
     - +1.2 ps (TNS 0)
   * - pins over the slew limit at SS
     - 4
     - 0
   * - port registers' clock from the mean, worst
     - 57.0 ps at FF
     - 57.0 ps at FF

Swaps: 1 for slew (NAND2x1 R to L), 4 for hold on launching flops (L to R),
6 for hold on leaf clock buffers (4 L to SL on capturing leaves, 2 L to R
on launching leaves); SLVT stays at 15.09%. The stage took about 9 min and
7.3 GB; the GDS stage after it 11.2 min and 6.9 GB.

Sign-off
--------

The release run (``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``,
clean clone of 2def2c0, empty HOME) took 2 h 37 min and 15.9 GB at its
peak: every flow stage reused by digest, the own checks (four-state reset
simulation, 12 chains of 1,300 and 1,301 flops that all shift, SLVT
15.09%, the outline at 53.51%), the clock report, the views, the sign-off
(126 min) and the run figures. The sign-off's verdict: ``SIGNOFF OPEN jbd
(not signed off): 27 passed; open: clocks``; lock, frozen, antenna,
levels, faults and record do not apply (record wrote 17 figures to
runs/signoff.csv, committed from this run).

.. list-table::
   :header-rows: 1

   * - Check
     - r24 (release run)
     - r23
   * - slack
     - pass: setup +4.9 ps at SS (func, bist), hold +1.2 ps at FF (func,
       shift, bist), +4.3 ps at SS, +6.3 ps at TT
     - hold -4.8 ps at FF, 7 endpoints
   * - electrical
     - pass: worst slew 0.2955 ns at SS, capacitance 18.6 of 23.0 fF
     - 4 pins over the slew limit at SS
   * - routing
     - pass: 0 violations, opens and shorts over 152,546 nets
     - 1 M3 corner spacing
   * - drc
     - pass: 258 rules on 244 of 1,216 windows, nothing beyond a stock
       block's rules; the GDS has every wire and cell of the database
     - 1 M3.S.6, 2 M8.S.5
   * - lvs
     - pass, 7 of 7
     - 7 of 7, stale pending row
   * - clocks
     - open: port registers 51.9 ps from the mean at SS, 54.4 ps at TT,
       57.0 ps at FF (55.6 allowed) on read_data_valid, in func and bist
     - the same
   * - ir, power
     - pass: VDD 9.65 mV (1.38%), VSS 6.78 mV (0.97%); 134.6 mW at TT on
       the workload
     - the same
   * - rebuilt
     - pass: the committed views equal those built from this run
     - pass

The other checks (size, structure, design, bench, coverage, equiv,
gatesim, mutants, placement, rtl, grid, crossings, parasitics, corners,
constrained, exceptions, sdc, macros, goals) pass as in r23. Clock tree at
SS, routed and extracted: clk_core registers 372.2 to 528.7 ps (mean 435.6,
skew 156.5 ps), macros mean 465.6 ps, clk_reg 84.0 to 98.6 ps.
