Page-port leaves on branches of their own: the flow from the tree stage on the repaired RTL
===========================================================================================

Run r28 is the flow from the tree stage on the RTL of commit 6cd0fd8, with
the tree stage of commit 3936fbe, ``make flow-finish FLOW_CORES=10
JBD_ROUTE_CORES=14``. Synthesis, the floorplan and placement are r26's,
reused by the digest of their inputs; every later stage ran again.

The cause read on r27's tree
----------------------------

The page port's registers (395 clk_core registers on port paths) line the
north edge above the macro rows. Read on r27's tree-stage database
(placement estimate, SS), the tree reaches them through its last branch
points 60 to 110 um south of them: clkbuf_6_59__f and the wire buffers that
the tree builder's clock-net repair put on the level-6 nets (wire4124 to
wire4129) each drive four to ten BUFx12f leaf buffers over that distance.
The leaf stage alone took 70 to 81 ps there (wire4126 at -15.5 ps from the
registers' mean, its leaf clkbuf_leaf_304 at +65.4 ps). The 40 leaves
that carry a port register later than +30 ps hang under 7 such nets.
Sizing the buffers above them (the tree stage's existing step) took the
worst from +92.0 to +66.6 ps; moving registers to early leaves had no early
leaf within reach for most of them.

Fix
---

flow/port_clocks.tcl (jbd_redrive_port_leaves, run by flow/post_cts.tcl
before the sizing and the capped moves) gives those leaves a last branch of
their own:

* the leaf buffers that carry a port register later than +30 ps are
  gathered into groups of at most four within 40 um under the same feed;
* each group gets a driver (the leaf buffer's kind) 8 um south of it, fed
  by a chain of the same buffers at most 45 um apart from a net higher in
  the tree, placed clear of the macros;
* the tap is the nearest net above the old feed from which a model of 35
  ps a stage reaches the mean; then, round by round, a group more than 10
  ps off the mean has its chain lengthened or shortened, and one still late
  with the shortest chain takes its tap one level higher. Taps are not
  otherwise changed, since every chain loads its tap and so the other
  groups on it.

Two earlier forms were tried on r27's tree-stage database and dropped:

* choosing the tap level round by round from the timing: groups on the
  same tap moved each other by up to 75 ps as chains came and went, and
  108 port registers ended more than 30 ps early (down to -55.7 ps);
* one tap for each group from the model alone with chains of the shortest
  length at 60 um: the model was 50 ps optimistic on long stages, and 164
  registers stayed over +30 ps.

The final form on r27's database moved the port registers from -26.3 to
+66.6 ps (296 over +30 ps) to -24.7 to +14.4 ps after legalization (the
message of commit 3936fbe gives -15.3 ps, which is the tenth percentile,
as the lower end).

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
     - 27.9 min
     - 3.6 GB
     - its hook (flow/post_cts.tcl) 26.7 min of it; setup -67.4 ps and
       hold +7.4 ps after its repair (10,704 hold buffers)
   * - global route
     - 30.3 min
     - 5.9 GB
     - 19.13% of the capacity used, no overflow; setup -23.3 ps (TNS
       -0.30 ns) and hold +10.0 ps after its repair (820 hold buffers)
   * - detailed route
     - 60.7 min
     - 40.5 GB
     - 43,622, 7,293, 5,584, 175, 11, 2, 2, 0 violations: 0 after 8 passes
   * - timing ECO, full reroute, flavour ECO
     - 8.1, 61.3 and 8.1 min
     - 39.6 GB
     - see below; the reroute converged to 0 violations
   * - final ECO
     - 4.8 min
     -
     - 2 flavour swaps for slew, 2 M8 strap ends joined
   * - GDS and final report
     - 9.1 min
     - 6.6 GB
     - 153,215 standard cells and 24 macros, 62,832 um2 with the taps;
       SLVT 16.55%

The whole run took 3 h 31 min (``/usr/bin/time``), and the router's
40.5 GB was its peak.

The tree's port branches
------------------------

On the tree built from r26's placement, the step gathered the 41 leaves
that carried a port register later than +30 ps under 7 feeds into 13
groups and built 69 buffers: 13 group drivers and 56 chain buffers, 11
chains on clknet_2_3_0 and 2 on clknet_1_1_1 (flow log of the tree stage,
4 rounds). The groups ended between -10.9 and +14.5 ps from the mean on
average, and the port-clock step that follows found nothing to do::

  Port clocks: round 0, 395 port registers, mean clock 518.5 ps, worst +14.9 ps at u_page_path/u_page_engine/read_data[12]$_DFF_P_/CLK, 0 over +30 ps

Read again after the tree's repair (placement estimate, SS), the 395 port
registers lie from -18.9 to +15.0 ps of the mean (r27: -26.3 to +66.6).
The chains load their taps: the tree's latest leaf moved from +136.5 to
+162.5 ps and the registers' mean from 516.3 to 518.5 ps.

Timing ECO and after
--------------------

On the router's extracted database (flow log of the timing ECO)::

  ECO before repair, extracted: setup WNS -53.9 ps, TNS -2026.5 ps; hold WNS -22.8 ps, TNS -158.3 ps
  ECO: 15551 clk_core register clock pins, mean 423.3 ps at slow, 280.7 ps at fast
  ECO: 395 port registers, worst +27.5 ps at u_page_path\/u_page_engine\/read_data\[64\]$_DFF_P_/CLK; 0 moved to a nearer leaf, 0 to a buffer of their own, 0 further than 42.0 ps left
  ECO after repair, before rerouting: setup WNS 7.7 ps, TNS 0.0 ps; hold WNS 7.6 ps, TNS 0.0 ps

r26 had its port registers up to +252.6 ps from the mean at this point,
and r25 +61.2 ps. The full reroute then cost setup 32 ps, and the flavour
ECO won back part of it::

  ECO VT before flavour swaps, slow: setup WNS -24.5 ps, TNS -575.7 ps; hold WNS -5.3 ps, TNS -5.3 ps
  ECO VT before flavour swaps, fast: setup WNS 128.0 ps, TNS 0.0 ps; hold WNS -6.4 ps, TNS -65.0 ps
  ECO VT after flavour swaps, slow: setup WNS -11.3 ps, TNS -200.4 ps; hold WNS 5.7 ps, TNS 0.0 ps
  ECO VT after flavour swaps, fast: setup WNS 132.9 ps, TNS 0.0 ps; hold WNS 2.0 ps, TNS 0.0 ps

The final ECO left the timing as it was and put the worst port register at
25.4 ps from the mean at FF (u_page_engine read_data[55]).

Two misses on the final database
--------------------------------

Read on the final database with the reroute's extraction at SS
(report_checks and report_check_types, flow's SDC):

* **Setup, -11.3 ps (TNS -200.4 ps).** The worst path runs from
  u_mq_decoder candidate[1][38] to u_refine_context complete_word[26]
  (and [32], [27], [29] at -9.5 to -8.4 ps). Every cell on it is already
  SLVT; it crosses the die through three long-wire buffers (wire593,
  wire548, wire507) and a BUFx12f of 85.7 ps, and its capture clock comes
  through the refinement clock gate. Flavour swaps, the only change the
  final ECO makes, cannot mend it; it needs sizing or buffering with a
  reroute, or placement that keeps the two ends closer.
* **Clock slew, 22 pins over 320 ps.** The inputs of the leaf buffers on
  clknet_6_52 (15 leaf buffers from clkbuf_6_52__f at (204, 231) up to
  y = 358 um, 127 um away, worst 384.0 ps at clkbuf_leaf_267) and on
  clknet_6_50 (up to 326.7 ps). The tree builder put no wire buffer on
  these two level-6 nets, and the placement estimate that the tree stage
  judges by does not show the routed slew. The final ECO leaves pins that a
  clock cell drives. The tree stage needs a repair of long clock nets after
  its own changes, judged with routed-like wire values.

Sign-off read so far
--------------------

A part of the sign-off ran on r28's final database, ``signoff run
signoff/jbd.toml --only ir,clocks,slack,electrical -j 12 --out
build/signoff/r28_partial`` at commit 5cae96e, started at the end of the
flow. Its verdict can only be PARTIAL, and it was stopped after 1 h 13 min,
before its verdict, to leave memory for the detailed route of the next run.
What it had reported by then:

* slack: 52 of 54 items pass, every hold item among them. setup/func/SS and
  setup/bist/SS fail at -19.6 ps, on the page port's input pm_wr_ready to
  u_write_request out_data[149]; 46 of 33,180 endpoints miss, by 0.338 ns
  in all. The path has 720 ps of input delay from the reference register's
  clock, three hold buffers on the input (54 ps), and a fanout tree to the
  write request's enables. The flow's own reading with both corners loaded
  put its worst path elsewhere at -11.3 ps.
* electrical: 10 of 19 items pass; slew fails in every mode at every
  corner on the same clock-leaf inputs (22 pins at SS and TT, 27 at FF,
  worst 384.0 ps at SS and 405.3 ps at FF, against 320 ps).
* ir: the VSS analysis at SS had finished (the check's log: worst drop
  6.55 mV, 1.04% of 0.63 V, total power 133 mW); VDD had not, and the
  check had not reported.
* clocks: not reported; of the audits at SS that ran one mode at a time,
  shift's and bist's had written their results and func's had not started.

The whole sign-off was not run, since both misses above already fail it.

Next
----

Commit c3c43f1 changes the flow for the next run from the tree stage: the
tree stage's hook buffers clock wires longer than 100 um before the port
branches (repair_clock_nets; on r28's tree, 18 buffers on 17 nets took the
leaf inputs on clknet_6_52 from 402 to 129 ps on the placement estimate),
and the timing ECO repairs setup to a 30 ps margin.
