First routed pass of the frozen RTL
===================================

Run r09's first detailed-route pass ended with 59,438 violations, most of
them on M2 (end-of-line keep-out 18,169, recheck 8,142, shorts 4,842) and M3
(spacing 6,140, recheck 5,400), in 48 minutes on 14 threads and 41 GB. This
run looked for the cause at placement and global route, and then carried the
design through one pass of detailed routing, fill, GDS and the whole
sign-off.

Placement density
-----------------

Standard cells fill 30.2% of the free core area (18,420 um2 of 61,005 um2),
but at a target density of 0.60 the placer packs them into about half of it,
around the centre, and leaves the east third and the channels between the
south macros empty (runs/images/jbd_placed.png). Three placements of the
same floorplan at lower densities spread the logic over the free area
(left to right: 0.40, 0.45, 0.35):

.. image:: images/r11_density_trials.png

Their timing after the placement repair was far worse than the dense one
(flow's report, slow and fast corners, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Density
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after repair (ns)
   * - 0.60 (r08)
     - -366
     - -21.7
     - -0.88
   * - 0.45
     - -433
     - -113
     - -12.4
   * - 0.40
     - -572
     - -119
     - -12.5
   * - 0.35
     - -684
     - stopped at -357
     - 

The spread runs lose most on the paths into the macros' data and address
pins and through the decision loop, whose logic now stretches over the whole
die. They were stopped after placement; the density stays at 0.60.

Global-route layer adjustments
------------------------------

The platform holds back 0.25 of every layer's capacity. This run holds back
0.5 on M2 and 0.4 on M3 and 0.2 above (flow/pre_route.tcl, JBD_GRT_ADJUST),
so that global routing leaves more of the two lowest layers to pin access.
On the r09 tree (4_cts.odb of the r09 run) it still routed without overflow
(GRT-0096):

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, r09
     - Demand, this run
   * - M2
     - 496,528 (25.8%)
     - 378,753 (29.7% of the smaller capacity)
   * - M3
     - 754,245 (34.2%)
     - 618,294 (36.8% of the smaller capacity)
   * - M4
     - 325,229
     - 403,088
   * - M5
     - 415,526
     - 502,150
   * - M6
     - 294,727
     - 341,915
   * - M7
     - 104,891
     - 155,504

The clock tree is r09's (4_cts.odb of the flow of commit 8ab7b31): density
0.60, r08's placement.

Global route and its repair
---------------------------

Flow of commit 22cbaa2 (``make`` of 5_route.odb on 14 threads, 1 h 08 min
for the global-route step). Setup is repaired on the worst 1% of the
violating endpoints, then hold at both corners (flow's report, both corners
loaded, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - global route, before repair
     - -111.1
     - -11.9
     -
   * - after setup repair (44 minutes)
     - -55.3
     - -0.86
     -
   * - after hold repair (651 buffers)
     -
     -
     - +0.5

The worst endpoint after the setup repair is
u_decision_path/u_generic_context/assembly[49] (the generic former's context
assembly).

Detailed route
--------------

Two passes (DETAILED_ROUTE_END_ITERATION = 1), 14 threads, 1 h 46 min for the
step with pin access, peak 41.8 GB. The router's own counts (DRT-0199):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - r09, first pass, platform adjustments
     - 59,438
     - 48 min
   * - first pass
     - 48,957
     - 45 min
   * - second pass
     - 6,928
     - 50 min

After the second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    105      0     69      0     17      0     10      0
    EOL                  0    519      0     62      0     56      0     13      0      2      0      0
    Metal Spacing      148    110      0   1953      0     31      0     27      0      3      0      0
    Recheck              9    325      0    220      0     22      0      0      0      0      0      0
    Short                0    192      2     21      1     17      0      2      0      1      0      3
    eolKeepOut           0   2475      0    239      0    226      0     42      0      4      0      0

The violations lie over the standard-cell area, most densely in the band
between the north macros and the south context banks (y = 150 to 260 um),
with up to 77 in a 10 um square (5_route_drc.rpt, binned). None lies over the
empty channels. The second pass removed six sevenths of the first pass's
violations, so further passes are the next step; they were not run here, to
leave time for the sign-off run.

Wire length 1,394,919 um, 1,681,844 vias. Fillers, density fill, the final
report and the GDS followed (``make finish``, 17 minutes); the design area is
62,428 um2, 56% of the core with the macros.

.. image:: images/jbd_routed.png

The flow's own drop analysis in the final report reads a worst drop of
8.93 mV on VDD and 14.4 mV on VSS.

Own checks on the final database
--------------------------------

``make signoff`` runs the project's scripts before the sign-off:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``xprop_sim.sh``
     - PASS: no control output unknown after reset
   * - ``write_chains.tcl``
     - PASS: 12 chains of 1,266 and 1,267 flops, 0.07% off the mean
   * - ``scan_shift_sim.sh``
     - PASS: every chain shifts its pattern through
   * - ``check_vt_mix.tcl``
     - PASS: SLVT 15.80% of the cells
   * - ``check_floorplan.tcl``
     - PASS at global placement (53.50%, aspect 1.199, core 306.18 x
       367.20 um) and on the final database (55.53% with the repair cells)

Sign-off
--------

``signoff run signoff/jbd.toml`` on 14 threads was cut off about 20 minutes
in, when the machine it ran on was shut down, and its report was lost with
the build folder. Before that it had printed these results:

.. list-table::
   :header-rows: 1

   * - State
     - Checks
   * - PASS
     - lock, size, structure (the two listed latches), bench (14 of 14
       runs), design, coverage, grid, mutants (the four known survivors),
       equiv (612 s), gatesim (692 s), placement
   * - not applicable
     - frozen, rebuilt, antenna (the kit has no antenna rules)
   * - not reached
     - crossings, macros, routing, power, ir, drc, lvs, corners,
       parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
       levels, goals, record, rtl, faults

The whole run, flow included, is being repeated from a clean checkout of the
same commit with the thread count pinned, so that it gives the same layout.
