Whole sign-off run of the frozen RTL
====================================

Run r11's sign-off was cut off with its machine. This run repeats the whole
of ``make signoff FLOW_CORES=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record``
from a clean checkout of commit 3287ff7 into an empty build folder: the
flow from synthesis to GDS, the project's own checks and ``signoff run
signoff/jbd.toml``. With the thread counts pinned, every stage repeated
r11's figures: placement repair -21.7 ps, global route 20.83% used without
overflow, -55.3 ps after its repair and 651 hold buffers, detailed routing
48,957 and then 6,928 violations.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 10.6 min
     - 0.7 GB
   * - floorplan, macros, taps, grid
     - 3 min
     - 1.4 GB
   * - global placement with the scan stitch
     - 21 min
     - 2.3 GB
   * - resize and repair, detailed placement
     - 24 min
     - 1.7 GB
   * - clock tree and its repair
     - 22 min
     - 3.8 GB
   * - global route and its repair
     - 62 min
     - 6.1 GB
   * - detailed route (two passes)
     - 104 min
     - 42.3 GB
   * - fillers, fill, final report, GDS
     - 20 min
     - 6.6 GB
   * - own checks
     - 12 min
     -
   * - sign-off
     - 169 min
     -

Router violations by cause
--------------------------

The router's report (5_route_drc.rpt) was sorted by rule, layer and the nets
involved, and the markers were placed against the supply grid.

.. list-table::
   :header-rows: 1

   * - Markers
     - Rule and layer
     - Where
   * - 2,475
     - end-of-line keep-out, M2, signal nets only
     - spread over the standard cells, as dense near the supply stacks as
       elsewhere
   * - 1,898
     - spacing, M3, a signal wire against VDD or VSS
     - every one beside a supply stack's M3 pad; 1,496 of them at the pads'
       right-hand edges
   * - 519
     - end-of-line spacing, M2
     - spread
   * - 2,036
     - all others
     - spread

Each M2-to-M9 stack has a 0.486 um pad on M3, and at an M9 offset of 1.0 um
its right-hand edge stood 17 nm from the wire on the next M3 track, where
the rule wants 18. The stacks repeat every 3.24 um across the die and every
0.54 um up it, so the router met the edge everywhere and left the marker.
Moving the M9 straps by 1 nm (offset 0.999) gives 18 nm on both sides of
every pad (pdngen on this floorplan, measured on the database). That change
is in commit 21b4008 and has not been routed yet.

Sign-off
--------

``signoff run signoff/jbd.toml -j 14 --record`` ended with::

    SIGNOFF FAIL jbd (not signed off): 22 passed; failed: routing, drc, lvs,
    electrical; open: rtl, slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

It gives 135.28 mW at TT on the workload, with the macros at the
specification's estimates. The checks, in the order they reported:

.. list-table::
   :header-rows: 1

   * - Check
     - State
     - Figure
   * - lock, design, size, bench, structure, coverage, grid
     - PASS
     - bench 14 of 14 runs; the two listed lockup latches
   * - mutants
     - PASS
     - the four known survivors
   * - equiv, gatesim
     - PASS
     - 950 s and 1,231 s
   * - crossings, power, parasitics, corners
     - PASS
     -
   * - rebuilt, frozen, antenna
     - not applicable
     - nothing listed; the kit has no antenna rules
   * - drc
     - FAIL
     - 16 rules of the 19 judged, on 244 of 1,216 windows; M8.S.1 1,190
       markers, M4.S.2 60, M5.S.2 12, M4.S.1 10, the rest under 10 each
   * - rtl
     - OPEN (jbd:rtl)
     - 4,983 of 15,653 next states, 1,974 of 2,074 macro inputs; 582
       registers of the RTL without a partner
   * - electrical
     - FAIL
     - slew: 456 pins over at SS, 20 at TT and at FF, in every mode
   * - slack
     - OPEN (jbd:slack)
     - 47 of 54 items pass; the misses are below
   * - lvs
     - FAIL
     - 211 shorts, from the router's shorts
   * - ir, macros, constrained, clocks, sdc
     - PASS
     - static drop with ideal supplies over the M9 pin shapes
   * - placement, exceptions, goals
     - PASS
     - 20 exceptions over 566 endpoints, each with its reason
   * - routing
     - FAIL
     - 31 of 35 items: the router's markers, such as 2,475 M2 end-of-line
       keep-outs and 105 V3 cut spacings, checked afresh in 10,159 s
   * - levels, faults, record
     - not applicable
     - no hardened block, no fault listed; the 17 figures were written to
       runs/signoff.csv


Timing
------

.. list-table::
   :header-rows: 1

   * - Item
     - Worst (ps)
     - Endpoints missing, total
   * - setup, func and bist, SS
     - -95.5 (drain_pending_entry to ctx_wdata)
     - func 320 of 32,373, -3.73 ns; bist 260, -2.72 ns
   * - output setup, func and bist, SS
     - -7.5 (port reset synchronizer to pm_rdata_ready)
     - 1 of 223
   * - hold, func and shift, FF
     - -7.9 (text region fifo_final to a generic-former scan input)
     - 13, -31 ps
   * - hold, bist, FF
     - -7.9
     - 4, -14 ps
   * - setup at TT and FF, shift setup, hold at SS and TT, recovery,
       removal, gating, pulse width
     - met
     -

The paths that touch the SRAM macros rest on their typical-only timing
views, so those figures are estimates. Setup at SS is 40 ps worse than the
flow's -55.3 ps at global route.


The worst setup path at SS runs from the context store's drain_pending_entry
through the write-data selection into ctx_wdata (-95.5 ps). An AO21x1 on it
drives 35 fF with a 0.29 ns slew and its load a 0.27 ns slew, which cost
about 0.3 ns of the path: the routed wire is far longer than the sizing
repair had assumed. The slew check's 456 pins over the limit at SS are of
the same kind, led by the clock gates' test-enable pins (up to 0.68 ns,
limit 0.32 ns), whose net from test_mode reaches all seven gates.

The deck's DRC
--------------

The deck ran on 244 of the die's 1,216 windows, as the sign-off samples
them, and judges 19 rules that stock blocks keep. The largest count, 1,190
of M8.S.1 (40 nm between wide M8 edges), lies along every M8 strap: the
straps sat 95 nm off the rails, so the stack pad on the rail below each one
stood 35 nm from it. Commit f44506a centres the straps between two rails
(offset 0.135 um), which leaves 75 nm on both sides (pdngen on this
floorplan, measured on the database); it has not been run through the deck
yet. The other judged markers, on M4 to M7 and V3, lie at single spots in
the standard-cell area and match the router's open violations. The 310,123
markers in rules that stock blocks also break are not judged.

Own checks
----------

Every script passed: xprop_sim.sh (no control output unknown over 400 core
and 112 register cycles), write_chains.tcl (12 chains of 1,266 and 1,267
flops, 0.07% off the mean), scan_shift_sim.sh (every chain as stitched),
check_vt_mix.tcl (SLVT 15.80% of 148,176 cells) and check_floorplan.tcl at
global placement (53.50%, aspect 1.199) and on the final database (55.53%).
check_runs.py passed on the sign-off's bench runs.
