First closure pass
==================

This run carries the frozen RTL through the flow with the fixes that r12's
sign-off asked for: the synthesis that keeps register names, the outline
as fixed coordinates (311.478 x 372.974 um), the supply grid's M8 and M9
offsets, buffering of the test_mode net, the port reset placed at the
page-memory strip, setup margin 30 ps and slew and capacitance margins of
20% in the flow's repairs, the setup repair at global route capped at 400
iterations, BUFx12f clock buffers with the macros joined through buffer
chains, and the router run to convergence on 12 threads. It ran from a
clone of the repository in its own build folder, with 10 threads for the
other stages.

Placement attempts
------------------

Two attempts were stopped in the placement repair, each on the path from
the port reset to pm_wr_valid, whose budget of 720 ps outside the block
leaves 358 ps inside.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port reset
     - Placed path to pm_wr_valid (SS, placement parasitics)
     - Cause
   * - 1 (commit 9bffd61)
     - both stages moved to the strip after global placement
     - -479 ps before repair
     - the stage's logic stayed mid-die: a 36 fF wire from the stage to
       its inverter
   * - 2 (commit 777ec2f)
     - both stages fixed at the strip before global placement
     - -194 ps, unchanged through 1,500 repair iterations
     - the test bypass's gate (OAI21) between the stage and the mask net
       takes rst_core_n from the east edge and was placed 130 um south of
       the stages, near the code-stream side
   * - 3 (commit 31aed8f)
     - the stages and the gates up to the mask net fixed at the strip
       before global placement
     - see below
     -

In attempt 2 the placement repair started at -449 ps, against -366 ps for
the same step in r12, with the context store's drain to ctx_wdata as the
worst path (1,494 ps of arrival against 1,044 ps required, about 24 stages
and two stretches of wire buffers).

The third attempt started from an empty build folder, since a flow of the
new stage-reuse wiring had removed the synthesis results of the first two
(they carry no stamps), and it is the run recorded below.

Third attempt: placement and clock tree
---------------------------------------

The port reset's path is no longer the worst: the stages and the test
bypass's gate sit at (119.3, 362.6) um, over the line buffers, under the
page-memory pins.

.. list-table::
   :header-rows: 1

   * - Step (SS, the flow's own report)
     - r12
     - r15
   * - repair_design at placement (20% slew and capacitance margin in r15)
     - 509 s
     - 739 s; 4,015 buffers in 1,579 nets, +1.4% area
   * - placement repair, start
     - -366 ps
     - -356 ps (ctx_bank0 address)
   * - placement repair, end
     - -21.7 ps, TNS -0.88 ns
     - -127.1 ps, TNS -12.2 ns (line0 write data from line5's read data)
   * - after the tree, before repair
     -
     - -475 ps (the generic former's clock gate enable)
   * - after the tree's setup repair (30 ps margin in r15)
     - -85.4 ps, TNS -3.27 ns, 5.5 min
     - -86.8 ps, TNS -6.02 ns, 26 min
   * - hold buffers after the tree
     - 9,817
     - 7,330
   * - after the tree's repair, detailed placement
     -
     - setup -87.3 ps, hold +6.4 ps

The placement repair ended far worse than r12's. Its worst paths end at
macro write-data pins (line0, sym_bank1 to 3, ctx_bank4 to 7) behind the
BIST collars' multiplexers, whose last gate is an x1 cell driving 6 to
15 fF at 120 to 130 ps, and at ctx_wdata. Which of the changes since r12
costs this (the synthesis that keeps register names, the slew and
capacitance margins, the setup margin that widens the repair's set of
endpoints) has not been separated. After the tree the two runs stand within
2 ps of each other.

The clock report on the tree (4_cts.odb, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - r15, after the tree
     - r12, routed and extracted
   * - clk_core registers: min, mean, max
     - 447.1, 490.5, 574.6
     - 426.0, 479.7, 595.2
   * - register skew
     - 127.5
     - 169.2
   * - macros: mean (after the registers)
     - 517.1 (+26.6)
     - 551.9 (+72.2)
   * - clock gates' clock pins: mean
     - 304.0
     - 272.7
   * - largest clock slew at a register
     - 107.8 (behind the clock gates)
     - 51.6

The macro chains cut the macros' lateness from 72 to 27 ps and the skew
fell by 42 ps. The gated registers' clock slew of 108 ps in the placement
estimate is over the 60 ps of the sign-off's clock check and is not yet
explained.

Global route
------------

Global routing used 21.06% of the resources on M2 to M7 without overflow
(M2 30.1%, M3 36.8%, M4 21.2%, M5 23.1%, M6 14.9%, M7 7.7%), against 20.83%
in r12. Its repair ended at -72.6 ps of setup (TNS -6.21 ns, 2,144
endpoints under the 30 ps margin), against r12's -55.3 ps, in 471 s against
r12's 42 minutes, since the setup repair stops after 400 iterations. Hold
repair added 510 buffers and met its 10 ps margin.

The sign-off's rtl check on the global-route database
-----------------------------------------------------

``signoff run signoff/jbd.toml --only rtl -D stage=5_1_grt`` (2,072 s) on
r15's 5_1_grt.odb: ports, 223 of 223 outputs, 15,899 of 15,900 registers'
next states, 15,610 of 15,610 registers' clocks and resets, and 2,074 of
2,074 macro inputs proved equal to the RTL, with 0 differences in 64 random
runs of 20,000 cycles. The one register not proved
(u_page_path.u_page_engine.window_have[9]) rests on the random runs, and the
check compares with scan_en and test_mode at 0 only, leaving the 12 scan
outputs out. The check's only miss was the pending row itself, which
nothing failed under; the row was taken out. r12 failed the same check on
4,983 of 15,653 next states: the synthesis that keeps register names
carried through placement, the tree and global routing.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - r15 (12 threads)
     - r12 (14 threads)
   * - first
     - 46,495 violations, 43.6 min, 39.7 GB
     - 48,957, 39.5 min, 40.6 GB
   * - second
     - 5,464 violations, 52.4 min, 41.3 GB
     - 6,928, 53.4 min, 41.3 GB
   * - third
     - 3,670 violations, 25.4 min
     - not run
   * - fourth
     - 115 violations, 12.0 min
     - not run
   * - fifth to 35th
     - 29, 15, 15, 2, then 2 and 1 for 25 passes, 0 after the 35th; 20 min
       in all
     - not run

The first route was stopped in its fourth pass, when all runs on the
machine were stopped; it was run again from the global-route database and
repeated the first three passes' counts exactly (46,495, 5,464,
3,670). It ended with 0 violations after 35 passes: 8.3 min of pin access
and 156.7 min of passes, 2 h 49 min in all, peak 41.5 GB resident on 12
threads.

The second pass left 21% fewer violations than r12's, in line with the
1,496 markers at the supply stacks' M3 pads that the grid's new M9 offset
removed. The router's peak memory barely follows its threads: 41.3 GB on
12 threads as on 14.

The ECO on the routed database
------------------------------

flow/eco.tcl on the router's database, extracted with the platform's via
resistances, both corners loaded (SS figures; margins 10 ps for setup and
hold, 10% for slew and capacitance).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted, before any change
     - setup -111.9 ps, TNS -19.40 ns (1,089 endpoints under the 10 ps
       margin); hold -21.2 ps at one endpoint; 14 pins over the 320 ps slew
       limit (r12's sign-off: 456)
   * - far clock sinks
     - one clock pin over 55 ps: the generic-context flop 117 um from its
       leaf buffer, 57.9 ps extracted (108 ps in the tree's estimate); a
       BUFx12f beside it
   * - output gates moved to their ports
     - pm_wr_valid (-42.3 ps) and pm_rdata_ready (-22.7 ps): each NOR2 that
       joins the port reset's mask with the valid sat about 115 um south of
       its pin beside the valid's register, so the mask net ran down to it
       and the output ran back up through seven wire buffers. Both gates
       and their output buffers moved to the pins, 5 wire buffers removed,
       6 buffers added at the far drivers and loads
   * - repair_design
     - 44 buffers in 37 nets, 3 cells resized
   * - repair_timing -setup (1,700 iterations)
     - -11.0 ps at u_write_request out_data[146], TNS -0.15 ns with the
       margin; 1,005 cells resized, 25 cloned
   * - repair_timing -hold
     - 223 buffers; hold +10.0 ps, no pads needed

Attempts before the one that ran through:

- the stage stopped at once: the stage reuse's argument parser did not take
  the route stage's extra inputs after its action (fixed in the flow's
  make file);
- the second was stopped in its hold repair by hand, once the extracted
  paths showed the two outputs' gates far from their pins: the gate move was
  added before its reroute rather than after;
- the third stopped at check_placement: the moved gates and buffers kept
  their old masters, so the legalization had locked them off the site grid.
  Moved cells are now legalized with the new ones;
- the fourth ran through the repair again to the same figures, legalized
  1,049 new, resized or moved cells, took the wires off 2,301 nets and
  wrote its database before the reroute (5_2_eco_unrouted.odb). Its router
  reached 37.8 GB four minutes into the first iteration, on top of the
  session's timing, extraction and global-route data, and the process was
  killed (exit 137) with 43 of 47 GB of the machine in use. The reroute now
  runs in a process of its own from that database (flow/eco_route.tcl);
- the fifth, that reroute alone from 5_2_eco_unrouted.odb on 12 threads:
  after pin access (8 min) it held 5.7 GB against 10.9 GB in the fourth,
  and 32.6 GB at 10% of the first iteration against 37.8 GB. It was stopped
  by hand there, since it could not finish before the end of the working
  time, to leave the machine's memory to a CI run. Its peak, its time and the
  slack after it are not measured.

Stage times
-----------

Flow on 10 threads, detailed route on 12; the elapsed time and peak memory
of each ORFS step.

.. list-table::
   :header-rows: 1

   * - Stage
     - r15
     - Peak memory
     - r12
   * - synthesis
     - 10.4 min
     - 0.9 GB
     - 10.6 min
   * - floorplan, macros, taps, grid
     - 2.9 min
     - 1.4 GB
     - 3 min
   * - global placement with the scan stitch
     - 19.2 min
     - 2.4 GB
     - 21 min
   * - resize and repair, detailed placement
     - 38.3 min
     - 1.8 GB
     - 24 min
   * - clock tree and its repair
     - 47.9 min
     - 3.9 GB
     - 22 min
   * - global route and its repair
     - 48.3 min
     - 6.3 GB
     - 62 min
   * - detailed route, pin access and passes to 0 violations
     - 8.3 + 156.7 min (35 passes), 2 h 49 min in all
     - 41.5 GB
     - 6 + 93 min on 14 threads, 41.3 GB

The placement and tree stages took longer than in r12: the 20% slew and
capacitance margins made the placement's repair_design take 739 s, and the
30 ps setup margin widened the tree's setup repair to 26 minutes. The
global-route repair's cap saved 35 minutes.

The ECO took 28 minutes from loading the router's database to the end of
its repairs (peak 6.3 GB resident), then 8 minutes of pin access before its
reroute.

Not yet run on r15 at this record's commit: the end of the ECO's reroute and
its extraction, the fillers, GDS, the own checks and the sign-off.

Next
----

- Finish the ECO's reroute from 5_2_eco_unrouted.odb in its own process,
  then the fillers, GDS, the own checks, the hand-off views and the whole
  sign-off, all from the stamped stages; record the reroute's peak memory.
- The page write request's data registers (-11.0 ps after the ECO's
  repair) and the context store's drain path, which the ECO repairs but the
  placement does not avoid.
- Separate what costs the placement repair against r12 (margins, the
  register names) at placement, before another full run.
- The clock gates' enable paths (-475 ps before the tree's repair): their
  clock pins arrive about 190 ps before their registers.
