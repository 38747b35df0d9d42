Cell padding trial
==================

Run r11 left 6,928 of the router's violations after two passes, most of them
end-of-line keep-outs on M2 and spacing on M3 over the densest standard-cell
area. Lower placement densities had spread the logic and lost 90 ps or more
(r11). This trial kept the density at 0.60 and gave every cell one site of
padding on each side in global and detailed placement
(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and CELL_PAD_IN_SITES_DETAIL_PLACEMENT =
1), so that neighbouring pins stand further apart without spreading the
logic. It started from run r12's floorplan and ran through placement on 3
threads.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after repair (ns)
     - Violating endpoints
   * - no padding (r12, as r08)
     - -366
     - -21.7
     - -1.38
     - 205
   * - one site each side
     - -390
     - -116.8
     - -25.3
     - 955

Flow's report, both corners, placement parasitics. The worst endpoint of the
padded placement is u_context_store/r_read_pairs[3], in the decision loop,
whose cells the padding pushes apart. The trial was stopped after placement
and the padding was not adopted; its effect on detailed routing was not
measured.
