Long clock wires buffered in the tree stage, timing ECO to a 30 ps margin
=========================================================================

Run r29 is the flow from the tree stage on the RTL of commit 6cd0fd8, with
the flow of commit c3c43f1, ``make flow-finish FLOW_CORES=10
JBD_ROUTE_CORES=14`` at its first start and ``JBD_ROUTE_CORES=12`` (the
detailed route and the ECO's reroute) at its second. Synthesis, the floorplan and placement are r26's, reused by the digest
of their inputs. The first detailed route was stopped by the end of a
session in its fourth pass; the second start reused the tree stage and
global route by their digests and ran every later stage.

Changes against r28
-------------------

* The tree stage's hook (flow/post_cts.tcl) runs ``repair_clock_nets
  -max_wire_length 100`` before the port branches. r28's final database had
  22 clock-leaf inputs over the 320 ps slew limit at SS, on clknet_6_52 (15
  leaf buffers over 127 um) and clknet_6_50, which the tree builder's own
  repair (wires over 173 um) left alone.
* The timing ECO repairs setup to a 30 ps margin (10 before). r28's repair
  reached +7.7 ps and its full reroute then gave -24.5 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis to placement
     - reused
     -
     - r26's (134,410 cells at synthesis)
   * - tree
     - 23.2 min
     - 3.7 GB
     - the long-wire repair put 19 buffers on 18 nets; the port branches
       gathered 41 late leaves under 7 feeds into 13 groups, and the port
       registers then lay at most +17.3 ps from the mean (placement
       estimate, SS); setup -67.7 ps and hold +6.6 ps after its repair
       (9,196 hold buffers)
   * - global route
     - 27.5 min
     - 5.9 GB
     - 19.12% of the capacity used, no overflow; setup -39.1 ps and hold
       +10.0 ps after its repair (952 hold buffers)
   * - detailed route
     - 57.1 min
     - 38.7 GB
     - 42,967, 7,359, 5,969, 197, 6, 0 violations: 0 after 6 passes
   * - timing ECO, full reroute, flavour ECO
     - 7.9, 56.1 and 3.6 min
     - 37.8 GB
     - see below; the reroute converged to 0 violations after 8 passes
   * - final ECO
     - 3.5 min
     -
     - no flavour swap needed; 2 M8 strap ends joined to their pads
   * - GDS and final report
     - 7.4 min
     - 6.6 GB
     - SLVT 16.99% (R 104,688, L 21,247, SL 25,776 standard cells)

From the second start to the GDS the run took 2 h 15 min; with the tree and
global route, 3 h 6 min of flow.

Timing ECO and after
--------------------

On the router's extracted database (flow log of the timing ECO)::

  ECO before repair, extracted: setup WNS -66.2 ps, TNS -7828.1 ps; hold WNS -24.1 ps, TNS -145.9 ps
  ECO: 15551 clk_core register clock pins, mean 442.1 ps at slow, 289.0 ps at fast
  ECO: 395 port registers, worst +25.9 ps at u_page_path\/u_page_engine\/read_data\[64\]$_DFF_P_/CLK; 0 moved to a nearer leaf, 0 to a buffer of their own, 0 further than 42.0 ps left
  ECO after repair, before rerouting: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS 7.9 ps, TNS 0.0 ps

The repair did not reach its 30 ps margin, but it left more paths with
some slack than r28's: after the full reroute setup was -7.9 ps (r28:
-24.5 ps), and the flavour ECO closed it::

  ECO after rerouting, extracted: setup WNS -7.9 ps, TNS -63.0 ps; hold WNS -7.4 ps, TNS -45.0 ps
  ECO VT after flavour swaps, slow: setup WNS 1.7 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps
  ECO VT after flavour swaps, fast: setup WNS 147.8 ps, TNS 0.0 ps; hold WNS 2.0 ps, TNS 0.0 ps

The final ECO found no pin over the slew limit at SS, and put the worst
port register 23.5 ps from the registers' mean at FF (u_page_engine
read_data[51]; the limit is 55.6 ps).

Sign-off
--------

A partial run of the timing checks on the final database (``signoff run
--only slack,electrical,clocks``, stopped once its reports were read) gave
the same setup as the flow, +1.7 ps at SS, so the whole sign-off followed.
The views were made first (``make handoff``, 10.2 min) and committed
(commit d1d6fe7), since the sign-off compares the committed views with the
ones it builds. Then, in a clean clone of d1d6fe7 with the build folder
linked, ``make -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=14
FLOW_CORES=10`` reused every flow stage by its digest and ran the own
checks, the views, the clock report and the sign-off. It took 2 h 25 min,
128 min of it the sign-off. Its verdict::

  SIGNOFF PASS jbd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Lock does not apply in a clone without the locked copy beside it; ``signoff
lock`` in the working checkout passes. The own checks around it passed:
the floorplan outline, the Vt mix (SLVT 16.99% of 151,711 cells), the X
propagation and scan-shift simulations of the final netlist, the chains (12
of 1,300 and 1,301 flops, 0.04% off the mean), check_runs and the
descriptions.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (54 items)
     - setup +1.7 ps at SS in func and bist, +99.5 ps at TT, +154.3 ps at
       FF; hold +6.6 ps at SS, +4.4 ps at TT, +2.0 ps at FF (worst of every
       mode; shift setup +706.4 ps at SS)
   * - electrical (19), clocks (24)
     - pass; no pin over the slew limit in any mode or at any corner; the
       clk_core registers' mean arrival 444.2 ps at SS, 344.2 ps at TT and
       290.3 ps at FF, and every port register within 55.6 ps of it
   * - ir (2)
     - at SS (0.63 V), 133 mW on the workload: VDD 4.45 mV (0.71%), VSS
       7.33 mV (1.16%); static, with ideal supplies on the M9 pins
   * - routing (6), drc (3), lvs (7)
     - pass
   * - bench (16), gatesim (24), equiv (6), mutants (2), coverage (3)
     - pass; the same four mutants survive
   * - the rest
     - lock (N/A), size, structure, design, placement, rtl, crossings,
       power, parasitics, macros, corners, exceptions, constrained, sdc,
       grid, rebuilt, goals pass; frozen, antenna, levels, faults and
       record do not apply

Its figures are in runs/signoff.csv (setup_slack_ns 0.001674, hold_slack_ns
0.002046, power_mw 133.05, wire_length_um 1,356,630, cell_area_um2
19,002.4, synth_cells 133,709).

A separate ``signoff run --only ir`` of the same commit, run beside it to
read the drop early, gave the same two figures.

Margins
-------

Setup +1.7 ps and hold +2.0 ps are thin. The full reroute of the timing ECO
moved setup by 14 ps here (32 ps in r28), and the flavour ECO won it back
because the failing paths still had slower cells to swap. A later layout
whose misses after the reroute lie on all-SLVT paths needs sizing with a
reroute of only the nets it touches, which the flow does not have.
