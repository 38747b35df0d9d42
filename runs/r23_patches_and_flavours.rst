Router patches kept, port clocks advanced, flavour-only ECO
==========================================================

Run r23 is a clone of the flow over r22's synthesis, reused by its digest.
Floorplan to placement ran from commit 22148f4, the tree from 7646f65,
and global route, detailed route, the route stage (ECO, reroute, flavour
ECO, fillers) and the GDS from baca793; each stage checked its inputs'
digest when it started, and the commits between change no earlier
stage's inputs. Every stage
ran with ``make flow-<stage> FLOW_CORES=10``, the detailed routes on 14
threads. The views were then built by ``make handoff`` and committed
(52a963d), and the whole sign-off was started on that commit.

Causes found on r22 and the fixes in this run
---------------------------------------------

* **The router's patches were lost.** flow/eco_route.tcl extracted the
  rerouted wires before writing 5_2_route.odb, and the extraction rewrites
  every wire without its patches. r22's router database held 271,461
  minimum-area patches (176,223 on M2, 150,749 of them ``RECT ( -23 -9 0 9 )``
  at stacked VIA12 and VIA23), its final database none. 200 nets read back
  before and after ``extract_parasitics`` had 544 and 0 patches. Those bare
  stacks were the sign-off's 38,193 Min Area markers on M2 and the deck's
  V1.M2.EN.2. The database is now written before the extraction, and the
  flavour ECO reads that extraction's SPEF instead of extracting again.
* **The ECO used unusable cells.** A script run with ``make run`` gets no
  ``set_dont_use``, so r22's ECO buffered long wires with HB1xp67 (27 cells)
  and padded hold with 306 HB4xp67. The nets behind the HB1xp67 had the
  block's worst slews after the reroute (wire14475/Y 0.423 ns). flow/eco.tcl
  now sets DONT_USE_CELLS.
* **The reroute undid the repair.** The full reroute moved setup by 59 ps in
  r22. flow/eco_vt.tcl now runs after it and swaps threshold flavours only.
  The R, L and SL versions of all 212 cells have the same LEF geometry
  apart from their implant layers, so no wire moves. It checks that every
  changed cell keeps its pins and size and that every net keeps its wires.
* **Scan-input hold.** The reroute moved r22's hold on SI pins by up to 12
  ps. The ECO pads scan inputs with under 15 ps of hold slack (1,994 pads).
* **Port-register clocks.** The page port's registers line the north edge,
  where the tree's lowest levels drove up to 16 leaf buffers each at 60 to
  72 ps of slew. flow/port_clocks.tcl, run after the tree, sizes up or
  speeds up the buffers above the late port registers and moves those still
  late to an early leaf close by. On this run's tree (placement estimate,
  SS) the worst port register went from +77.4 to +38.9 ps over the
  registers' mean (42 buffers changed, 33 registers moved).
* **Stack V8 spacing.** The supply stacks' cut pitch is 114 nm, so their V8
  cuts stand 74 nm apart (57 wanted, 38 before).
* **The select buffer.** Marking u_bist/u_select_buffer dont_touch stopped
  the placement's repair_design with RSZ-3006 (first place attempt). Its
  input net is marked instead, which the resizer's buffer removal honours.
  The tree's first attempt stopped at STA-0116 in port_clocks.tcl, since
  with two corners loaded ``get_lib_cells`` returns two cells.

Timing by stage
---------------

SS, the flow's own reports (both corners loaded).

.. list-table::
   :header-rows: 1

   * - Point
     - r23
     - r22
   * - placement repair, end
     - -56.7 ps (TNS -4.77 ns, 257 endpoints)
     - -58.6 ps
   * - after the tree's repair
     - -2.1 ps setup; hold -10.7 ps with 5,548 hold buffers
     - -16.8 ps; hold -2.9 ps with 6,528
   * - global-route repair, end
     - -11.1 ps against the 30 ps margin; hold -12.7 ps at u_read_request
       out_data[20] (RSZ-0064), 667 hold buffers
     - +2.6 ps; hold -7.2 ps
   * - router database, extracted
     - -28.8 ps setup (TNS -0.26 ns); hold -22.9 ps
     - -76.7 ps; hold -48.4 ps
   * - ECO repair, before the reroute
     - -4.7 ps setup (+8.9 ps after the setup repair, before the hold
       repair and the scan pads); hold +1.5 ps
     - +10.1 ps; +0.6 ps
   * - after the full reroute, extracted
     - -44.0 ps setup (TNS -3.83 ns); hold -9.6 ps
     - -49.0 ps; -11.4 ps
   * - after the flavour ECO
     - SS: setup +4.9 ps, hold +4.3 ps; FF: setup +175.9 ps, hold -4.8 ps
       (TNS -11.4 ps)
     - (not run)

Global route: no overflow, 19.81% of M2 to M7 (M3 35.1%), 1,675,634 um.
The detailed route converged in eight passes (43,977, 6,658, 5,069, 107, 3,
3, 0 violations; 46.9 min, peak 40.5 GB) and the ECO's full reroute in eight
(44,102, 6,851, 5,268, 181, 4, 2, 2, 0; 46.5 min, 40.4 GB). The flavour ECO
made 228 swaps (setup: 67 R to L, 9 L to SL; hold: 155 L to R) in 6.6 min,
and SLVT fell to 15.09% of 151,343 cells. It left FF hold at -4.8 ps, on
scan inputs whose launching flop and pad are already RVT.

Clock tree
----------

Routed and extracted at SS (``make clock-report`` on the hand-off SPEF):
clk_core registers 372.2 to 528.7 ps (mean 435.7, skew 156.5 ps), macros
433.1 to 496.6 ps (mean 465.6), clk_reg 84.0 to 98.6 ps. r22: 372.9 to
564.5 ps, skew 191.6 ps.

Stage times and memory
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r23
     - Peak memory
     - r22
   * - synthesis
     - reused by digest
     -
     - reused
   * - floorplan, macros, taps, grid
     - 1.6 min
     - 1.4 GB
     - 1.5 min
   * - global placement with the scan stitch
     - 9.0 min
     - 2.3 GB
     - 8.5 min
   * - resize and repair, detailed placement
     - 20.1 min
     - 1.8 GB
     - 28.1 min
   * - clock tree, port clocks and repair
     - 37.4 min
     - 4.1 GB
     - 25.8 min
   * - global route and its repair
     - 23.2 min
     - 6.3 GB
     - 30.3 min
   * - detailed route
     - 51.4 min
     - 40.5 GB
     - 48.0 min
   * - ECO, full reroute, flavour ECO, fillers
     - 68.0 min
     - 40.4 GB
     - 54.6 min
   * - GDS and final report
     - 7.7 min
     - 6.8 GB
     - 8.9 min
   * - hand-off views
     - 9.5 min
     - 3.1 GB
     - 11.6 min

From floorplan to GDS the stages took 3 h 38 min, against 3 h 31 min in
r22; the two stopped attempts (placement 6.2 min, tree 4.3 min) are not
counted. The own checks (``make own-checks``) pass on the final database:
the four-state reset simulation, 12 chains of 1,300 and 1,301 flops that
all shift, SLVT 15.09%, the outline at 53.51%.

Sign-off
--------

The whole sign-off (``signoff run signoff/jbd.toml -j 10 --record``) ran
on commit 52a963d in 116 min (6,954 s) and gave ``SIGNOFF FAIL``: 20
checks passed; lvs, sdc, exceptions and record failed only on their stale
pending rows (nothing failed under them); five checks stayed open:

* slack: setup +4.9 ps at SS (worst of every mode and corner); hold
  -4.8 ps at FF in func, shift and bist, 7 endpoints, -11.4 ps in all,
  worst u_text_region fifo_count[12] to u_compositor s1_count[5], whose
  capturing leaf (clkbuf_leaf_106 of the compositor clock) sits at the end
  of a 100 um level-4 net (179 ps of slew at its input at FF);
* electrical: 4 pins over the 0.32 ns slew limit at SS, all on one net
  (_082194_, a NAND2x1 driving four loads up to 55 um away), worst
  0.3515 ns;
* clocks: port registers within 55.6 ps of the mean at SS (51.9 ps) and
  TT (54.4 ps), but 57.0 ps at FF in func and bist, on u_page_engine
  read_data_valid, under a leaf buffer whose own net gives it 53.7 ps at FF;
* routing: one M3 corner-to-corner spacing, _001147_ and net4539 at
  (197.235, 315.690) um, where the router's own final check counted 0;
* drc (244 of 1,216 windows): that same M3 corner (M3.S.6) and two M8.S.5
  at (158.71, 319.74) and (158.71, 342.42), where VSS M8 straps end at
  line5's halo 75 nm from the M8 pad of a VSS rail stack (80 nm wanted
  from an edge 80 to 120 nm long, here the strap's end).

ir: VDD 9.65 mV (1.38%), VSS 6.78 mV (0.97%), against 2%. power: 134.6 mW
on the workload at TT (macros 109.4 mW). The record check wrote 17 figures
to runs/signoff.csv in the run's clone; that run is not the release run,
and the file in the repository is renewed by the release run instead.
