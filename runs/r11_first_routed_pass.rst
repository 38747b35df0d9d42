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
