Port registers moved on extracted wires, whole flow on a new machine
=====================================================================

Run r25 is the whole flow from synthesis on a new machine (the build folder
of r23 and r24 was gone), ``make flow-place FLOW_CORES=10`` and then
``make flow-finish FLOW_CORES=10 JBD_ROUTE_CORES=14`` on commit 27415c8, the
final ECO and the GDS again after the change to flow/eco_final.tcl below.
Every stage checked its inputs' digest when it started.

Synthesis to the detailed route repeat r23
------------------------------------------

The commits since r23 change nothing that synthesis, the floorplan,
placement, the tree, global route or the detailed route read, and the run
gave the same results on the new machine:

* the tree's port-clock step reported the same worst port register
  (+38.9 ps at SS on the placement estimate, read_data_valid) and moved the
  same 33 registers;
* global route repair ended at the same hold miss (-12.7 ps at
  u_read_request out_data[20], RSZ-0064);
* the detailed route converged in the same passes (43,977, 6,658, 5,069,
  107, 3, 3, 0 violations), and its extracted timing before the ECO was
  r23's: setup -28.8 ps (TNS -262.6 ps), hold -22.9 ps.

The cause read on r24 and the fix
---------------------------------

r24 left one check open: the page port's registers must receive their clock
within 5% of the period (55.6 ps) of the clk_core registers' mean, and
u_page_engine read_data_valid was 57.0 ps late at FF (51.9 at SS). The tree
stage judges the port registers at SS on the placement estimate
(flow/port_clocks.tcl). On routed, extracted wires the fast corner is the
worse one for a register at the end of long clock wires: wire delay does
not shrink with the cells, while the mean does.

Read on the tree stage's database (placement estimate), read_data_valid
hangs 58 um from its leaf buffer (clkbuf_leaf_254, BUFx12f SLVT, 15 sinks,
31 ps through the buffer), whose input net from clkbuf_6_61_0 (BUFx24,
13 sinks) adds 25 ps of wire; the tree has 13 buffer levels from the clock
port to that register. No leaf net within 60 um of it has its registers
within 30 ps of the mean.

The timing ECO on the router's database (flow/eco.tcl) now runs
flow/port_leaf.tcl on the extracted wires, before its repair: a port
register further than 42 ps from the mean at either corner
(JBD_ECO_PORT_CLOCK_LIMIT) moves to a leaf net within 30 um whose
registers all lie within 30 ps of the mean at both corners, or else gets a
chain of two clock buffers of its leaf buffer's kind from the net two levels
above its leaf net, spread evenly to the register. The reroute then routes
the changed clock nets. Two simpler forms were tried on the tree stage's
database first and dropped:

* moving late registers to early leaves with no cap put 28 registers on one
  leaf, whose registers then came 79 ps late; a leaf now takes at most two;
* one buffer beside the register, fed from the net above its leaf buffer,
  gained nothing (the long wire moved to that net), and 24 such buffers on
  one net slowed it by 60 ps; a tap net now feeds at most three chains.

On this run's extracted router database (both corners, the ECO's log):

* mean clock arrival of the 15,545 clk_core registers: 397.2 ps at SS,
  264.1 ps at FF;
* read_data_valid +61.2 ps: chain clkbuf_port_1, clkbuf_port_2 (BUFx12f
  SLVT) from clknet_4_15_0, 110.2 um away;
* u_read_request out_data[12] and [15] (+45.9, +45.8 ps): chains from the
  same net;
* 6 registers (+46.0 to +44.0 ps) moved to leaf nets within 30 um;
* 22 registers between +42.0 and +45.7 ps left where they were, since the
  cap of three chains on clknet_4_15_0 was reached and no leaf fitted.

After the ECO's full reroute and the flavour ECO, the flow's own timing on
the extraction puts the worst port register at 44.8 ps from the mean at FF
(u_read_request out_data[27]), against 57.0 ps in r24.

The final ECO's hold retry
--------------------------

The final ECO (flow/eco_final.tcl) first left FF hold at -1.5 ps on
fifo_count to the compositor's s1_count[5]. Its cure, the capturing leaf
buffer clkbuf_leaf_106 from LVT to SLVT (-1.5 to +2.4 ps), had been undone
in the first round because another endpoint then at -4.7 ps lost 0.2 ps,
and a swap once undone was never tried again. A swap undone for any reason
other than no gain is now tried again in the next round.

Stage times and memory
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r25
     - Peak memory
     - r23
   * - synthesis
     - 5.4 min
     - 1.0 GB
     - reused
   * - floorplan, macros, taps, grid
     - 1.3 min
     - 1.4 GB
     - 1.6 min
   * - global placement with the scan stitch
     - 8.3 min
     - 2.3 GB
     - 9.0 min
   * - resize and repair, detailed placement
     - 22.2 min
     - 1.8 GB
     - 20.1 min
   * - clock tree, port clocks and repair
     - 45.3 min
     - 4.1 GB
     - 37.4 min
   * - global route and its repair
     - 26.4 min
     - 6.3 GB
     - 23.2 min
   * - detailed route (14 threads)
     - 56.8 min
     - 40.4 GB
     - 51.4 min
   * - ECO with the port registers, full reroute (61.0 min), flavour ECO,
       fillers
     - 93.4 min
     - 39.7 GB
     - 68.0 min
   * - final ECO (flavours, M8 fills, the listed M3 edit)
     - 5.5 min
     - 7.3 GB
     - about 9 min (r24)
   * - GDS and final report
     - 10.8 min
     - 7.3 GB
     - 7.7 min

The detailed route and the ECO's reroute ran with nothing else beside them.
The tree stage shared the machine with the port-register trials on its
database (four threads, about 90 s each).

Timing by stage
---------------

SS, the flow's own reports (both corners loaded), and FF where named.

.. list-table::
   :header-rows: 1

   * - Point
     - r25
     - r23 and r24
   * - router database, extracted
     - setup -28.8 ps (TNS -262.6 ps); hold -22.9 ps
     - the same
   * - ECO repair, before the reroute
     - setup +3.5 ps, hold +6.3 ps (the new clock nets unextracted)
     - -4.7 ps; +1.5 ps
   * - after the full reroute, extracted
     - setup -37.4 ps (TNS -2.90 ns); hold -1.9 ps at SS, -10.3 ps at FF
     - -44.0 ps (TNS -3.83 ns); -9.6 ps
   * - after the flavour ECO (271 swaps)
     - setup +5.1 ps; hold +4.1 ps at SS, -7.4 ps at FF (TNS -30.2 ps);
       8 pins over the slew limit
     - +4.9 ps; +4.3 ps, -4.8 ps at FF; 4 pins
   * - after the final ECO (2 swaps for slew, 5 on flops and 14 on leaf
       buffers for hold)
     - setup +5.1 ps at SS, +175.4 ps at FF; hold +4.1 ps at SS, +1.0 ps at
       FF; no pin over the slew limit; worst port register 44.8 ps from
       the mean at FF
     - +4.9 ps; +4.3 ps, +1.2 ps at FF; 0 pins; 57.0 ps at FF

Routing: the ECO's full reroute converged in eight passes (44,136, 6,800,
5,027, 155, 8, 3, 3, 0 violations; 61.0 min, peak 39.7 GB). The final ECO
joined the same two M8 strap ends to their pads, and the database still
held net4539's M3 wire where its listed edit was written, so the edit was
applied; the router's rule checker found nothing around it. SLVT: 15.10%.
Cells: 151,362 standard cells besides 24 macros, 15,897 taps and 268,575
fill cells; 62,870 um2 without fill (55% of the core).

Layout picture: runs/images/jbd_routed.png (``make flow-image
FLOW_IMAGE_STAGE=6_final``, scaled to 360 x 431 pixels).

Sign-off (not finished at this record)
--------------------------------------

``make -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a clean
clone of commit 75f5456 with an empty HOME, over this run's build folder:
all ten flow stages reused by digest, then the own checks, the clock
report, the views and the sign-off. Read from its log 2 h 12 min after the
sign-off started:

* pass: size, structure, bench, design, coverage, equiv, gatesim (20 of
  20), mutants, power, drc (3 of 3), rtl, crossings, placement, lvs (7 of
  7), parasitics, electrical (19 of 19), slack (54 of 54; hold +4.1 ps at
  SS, +1.0 ps at FF in the timing reports), corners, grid, ir (VDD 11.0 mV,
  1.57%; VSS 6.90 mV, 0.99%), exceptions, constrained, sdc, rebuilt (4 of
  4, the views of commit 75f5456);
* clocks: 24 of 25 items pass, every port-register item among them; the
  25th is the pending row jbd:clocks, under which nothing fails any more,
  so the row is removed from signoff/pending;
* not applicable: lock (no lock folder beside the clone), frozen, antenna;
* not yet reported: routing, goals, levels, faults, record. The verdict
  and runs/signoff.csv of this run are therefore not recorded here.

Clock report on the hand-off SPEF: clk_core registers 372.4 to 535.1 ps at
SS (mean 436.0, skew 162.7 ps), 285.7 to 430.1 ps at TT, 239.7 to 374.8 ps
at FF; macros mean 468.6 ps at SS; clk_reg 84.1 to 98.2 ps. r24: 372.2 to
528.7 ps at SS.
