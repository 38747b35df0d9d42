Clean repeat of r15 on a new machine, to the ECO's reroute
==========================================================

The build folder of r15 did not survive a change of machine. Run r19 is a
clean checkout of commit 61fcd15 (the flow of r15, unchanged for every stage
up to the detailed route) into an empty build folder, with
``make flow-finish FLOW_CORES=10 JBD_ROUTE_CORES=14``: the flow on 10
threads, the detailed route and the ECO's reroute on 14 (r15: 12).

Repeatability
-------------

Every figure that r15 recorded came out the same: synthesis digest, the
placement repair's -127.136 ps (TNS -12.16 ns) at
``line0/u_macro/wd_in[30]``, after the tree -87.34 ps setup and +6.37 ps
hold with 7,330 hold buffers, global route without overflow, the router's
first four passes at 46,495, 5,464, 3,670 and 115 violations, and the ECO's
extracted start (-111.9 ps, TNS -19.40 ns, hold -21.2 ps) and its end before
rerouting (-11.0 ps, TNS -0.15 ns, hold +10.0 ps, 1,049 cells changed, 2,301
nets unrouted). On 14 threads the router's tail differed: 0 violations
after 29 passes (r15, 12 threads: 35).

Stage times
-----------

Elapsed time and peak resident memory from the ORFS logs (the placement
stages ran beside a CI run and, from 11:28, beside the r20 trial).

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - Peak memory
     - r15
   * - synthesis
     - 8.2 min
     - 0.9 GB
     - 10.4 min
   * - floorplan, macros, taps, grid
     - 2.7 min
     - 1.4 GB
     - 2.9 min
   * - global placement with the scan stitch
     - 13.6 min
     - 2.4 GB
     - 19.2 min
   * - resize and repair, detailed placement
     - 40.4 min
     - 1.8 GB
     - 38.3 min
   * - clock tree and its repair
     - 37.2 min
     - 3.9 GB
     - 47.9 min
   * - global route and its repair
     - 41.5 min
     - 6.3 GB
     - 48.3 min
   * - detailed route to 0 violations
     - 109.4 min (4.7 min pin access, 29 passes), 14 threads
     - 42.0 GB
     - 165 min (35 passes), 12 threads
   * - ECO repair, up to its unrouted database
     - 19 min
     - (not read)
     - 28 min

From an empty build folder to the router's converged database took 4 h 13 min
(09:20 to 13:41, less an 8-minute restart for the thread count).

The ECO's reroute
-----------------

The reroute (flow/eco_route.tcl, its own process, 14 threads) passed pin
access in about 5 minutes at 5.7 GB, then reported in its first pass:

::

    Completing 10% with 0 violations.       elapsed 00:02:14, memory = 33373 MB
    Completing 20% with 1432605 violations. elapsed 00:05:47, memory = 42241 MB
    Completing 30% with 2135303 violations. elapsed 00:07:26, memory = 42192 MB

with 44.4 GB resident. The full route's first pass ended at 46,495
violations over the whole die; 2.1 million at 30% means that the reroute does
not take the kept wires as they stand, although only 2,301 of 148,151 nets
lost theirs. It was stopped there by hand, to free the memory for the CI run
of this record's commit, which could not have run beside it. The cause is
not yet found; what to look at first: whether the kept wires reach the
router of a new process as routed nets with their guides (guideIn read
700,000 guides, the same count as the full route), and whether the
incremental global route of the repair's process left guides only for the
2,301 changed nets. r15's reroute in the repair's own process had reached
37.8 GB four minutes into its first pass as well.

Not run: the end of the reroute, the fillers, GDS, the own checks, the
hand-off views and the sign-off. The router's database (5_2_route_drt.odb)
and every stage's stamp are kept in the build folder of this run.
