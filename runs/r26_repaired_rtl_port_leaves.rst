Whole flow on the repaired RTL, stopped at the reroute: port registers piled on two leaves
==========================================================================================

Run r26 is the whole flow from synthesis on the RTL of commit 6cd0fd8, which
mends the SLTP context of refinement template 1 and the register writes
across a core reset, ``make flow-finish FLOW_CORES=10 JBD_ROUTE_CORES=14``.
A new synthesis gives a new placement and a new tree, so nothing of r25's
layout carries over. The run was stopped in the timing ECO's reroute: with
304 page-port registers more than 42 ps from the registers' mean on the
extracted wires, the clocks check could not pass, and the machine was needed
for a trial of the fix.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 6.4 min
     - 0.9 GB
     - 134,410 cells (synth_stat.txt)
   * - floorplan
     - 1.5 min
     - 1.4 GB
     -
   * - placement
     - 36.2 min
     - 2.3 GB
     - 2,418 setup endpoints failing before the placement repair
   * - tree
     - 23.4 min
     - 3.8 GB
     - see below; setup -67.4 ps and hold -158.9 ps after its repair
   * - global route
     - 29.2 min
     - 6.1 GB
     - 19.10% of the capacity used, no overflow; its repair took setup
       from -140.1 to -106.3 ps and left hold at -232.2 ps after 890
       buffers (RSZ-0064)
   * - detailed route
     - 67.0 min
     - 40.3 GB
     - 44,114, 7,272, 5,740, 244, 32, 3, 3, 2 violations: 2 left after 8
       passes (r25: 0)
   * - timing ECO
     - stopped
     - 37.4 GB
     - stopped in the reroute at 80%, 14,959 violations

The tree's port-clock step
--------------------------

The tree stage (flow/post_cts.tcl) first speeds up the buffers above late
page-port registers and then moves each register still more than 40 ps late
to an early leaf net of its clock domain, within 40 um and then 90 um
(flow/port_clocks.tcl). On this netlist the tree left far more of them late
than r25's did::

  Port clocks: round 0, 395 port registers, mean clock 519.1 ps, worst +92.0 ps at u_page_path/u_page_engine/u_read_request/out_data[9]$_DFFE_PP_/CLK, 320 over +30 ps
  Port clocks: round 1, 395 port registers, mean clock 516.3 ps, worst +66.6 ps at u_page_path/u_page_engine/u_read_request/out_data[9]$_DFFE_PP_/CLK, 320 over +30 ps
  Port clocks: u_page_path/u_page_engine/u_write_request/out_data[97]$_DFFE_PP_/CLK +51.4 ps, moved from clknet_leaf_107_clk_core_regs to clknet_leaf_153_clk_core_regs, 75.3 um away
  Port clocks: round 0, 395 port registers, mean clock 517.6 ps, worst +169.5 ps at u_core_port_reset_sync/stage[1]$_DFF_P_/CLK, 320 over +30 ps

The move had no limit per leaf. It moved 254 registers, 158 of them onto
clknet_leaf_153 and 96 onto clknet_leaf_82, up to 76 um away, and those two
leaves became the latest of the tree (+169.5 ps on the placement estimate).
r25's tree had left its worst port register at +38.9 ps and moved 33. The
timing ECO's own step (flow/port_leaf.tcl) already caps a leaf at two moves
and 30 sinks, after the same fault was seen there in r25's trials; the tree
stage had no such cap.

On the router's extracted database the ECO read::

  ECO before repair, extracted: setup WNS -127.1 ps, TNS -10364.7 ps; hold WNS -255.1 ps, TNS -38145.3 ps
  ECO: 15551 clk_core register clock pins, mean 422.5 ps at slow, 282.4 ps at fast
  ECO: 395 port registers, worst +252.6 ps at u_page_path\/u_page_engine\/u_write_request\/out_data\[91\]$_DFFE_PP_/CLK; 0 moved to a nearer leaf, 16 to a buffer of their own, 304 further than 42.0 ps left
  ECO after repair, before rerouting: setup WNS -62.1 ps, TNS -903.1 ps; hold WNS -15.8 ps, TNS -15.8 ps

The ECO can give at most three chains to a tap net, so it cannot bring back
hundreds of registers, and the sign-off allows 55.6 ps.

Fix
---

flow/port_clocks.tcl now moves at most two port registers onto a leaf, and
only onto a leaf that drives fewer than 30 pins (JBD_ECO_PORT_CLOCK_SINKS),
as the ECO does. A trial of the tree stage with that fix on r26's placement
is given below.

The trial ran ``make flow-cts FLOW_CORES=8`` in a copy of the project with
r26's stages up to placement (reused by digest). The tree and its buffer
step came out as in r26 (worst +66.6 ps, 320 registers over +30 ps). The
capped step moved 24 registers instead of 254, and no leaf became late::

  Port clocks: round 0, 395 port registers, mean clock 516.3 ps, worst +66.6 ps at u_page_path/u_page_engine/u_read_request/out_data[9]$_DFFE_PP_/CLK, 296 over +30 ps

The cap is needed, but it is not enough. The tree itself leaves the page-port
registers 45 to 67 ps late on the placement estimate, where r25's left them
at most 38.9 ps late, and r25's registers came out up to 61.2 ps late on
extracted wires. A tree that brings the north edge's port registers to the
mean, rather than moving them one by one afterwards, is still to be built.
Run r27 then redid the tree stage and global route with the cap on r26's
placement in the project's own build folder (``make flow-grt
FLOW_CORES=12``, commit 9f75fa7, 22.1 and 32.0 min):

.. list-table::
   :header-rows: 1

   * - After
     - r26 setup
     - r27 setup
     - r26 hold
     - r27 hold
   * - the tree's repair
     - -67.4 ps
     - -68.1 ps
     - -158.9 ps
     - -53.7 ps
   * - the global-route repair
     - -106.3 ps
     - -20.8 ps (TNS -1.33 ns)
     - -232.2 ps (890 buffers)
     - -53.4 ps (4 buffers, RSZ-0064)

Global route used 19.19% of the capacity, without overflow. r27's worst hold
endpoint is u_read_request out_data[9], the latest port register, so the
hold left is the port registers' late clock against their input budgets. r25
had -11.1 ps of setup and -12.7 ps of hold at the same point. r27 did not go
on to the detailed route.

Not run
-------

The ECO's reroute, the final ECO, the GDS, the hand-off views and the
sign-off were not run on this layout. The two violations left by the detailed
route were not read.
