# logbook-jbd

logbook-jbd is the JBIG2 page decoder of a continuous-feed printer controller.
Firmware parses the segment headers and loads the Huffman tables through the
register port. The block decodes generic, refinement, symbol-dictionary and
text-region data from a 64-bit code stream and composes the result into the
page bitmap in DRAM through a 128-bit page-memory port. It is one flat ASAP7
block at 900 MHz with 24 SRAM macros. The SoC carries four instances, one per
colorant plane.

![Routed layout](runs/images/jbd_routed.png)

The picture is the final layout of run r29 (`make flow-image
FLOW_IMAGE_STAGE=6_final`) on the RTL of commit 6cd0fd8: context banks in
the south band with their drain and port registers in the channels between
them, auxiliary banks in the centre, line buffers and symbol store in the
north under the page port; M2 to M7 signal wires over the standard-cell
area.

**The block is signed off: `SIGNOFF PASS` on run r29.** Two targets that the
sign-off does not judge stay listed as misses (signoff/pending, Open items
below): the text-region rate and the line-cycle limit for all content.
Commit 6cd0fd8 mends two faults found at the ports after the layout: the
SLTP bit of a refinement region with GRTEMPLATE 1 and TPGRON was decoded in
the context of reference pixel (x+1, y) instead of (x, y), and a register
write acknowledged just after rst_core_n fell could be lost. Each has a
testbench run that fails before the mend (refinement_typical, reset_access).

Run r29 (runs/r29_clock_wires_eco_margin.rst) laid that RTL out to the GDS
from the tree stage on r26's placement. Its tree stage gives the page port's
late clock leaves a last branch of their own from higher in the tree
(flow/port_clocks.tcl) and buffers clock wires longer than 100 um
(repair_clock_nets), and its timing ECO repairs setup to a 30 ps margin. The
port registers lie within 23.5 ps of the clk_core registers' mean at FF
after the final ECO (the sign-off allows 55.6 ps), no pin exceeds the slew
limit, and the flow's own timing on the final database is setup +1.7 ps at
SS and hold +2.0 ps at FF. The whole sign-off of commit d1d6fe7 on that
database (`make signoff SIGNOFF_ARGS=--record`) gave `SIGNOFF PASS`: 28
checks passed, and lock (not applicable in the clean clone that the run
used; `signoff lock` passes on its own), frozen, antenna, levels, faults and
record did not apply. The
static IR drop at SS is 4.45 mV on VDD and 7.33 mV on VSS (0.71% and 1.16%
of 0.63 V).

The layout and sign-off figures below that name r24 or r25 belong to the
RTL before the repairs (commit 008fa5e); release 1.0 (commit 2def2c0, run
r24) gave `SIGNOFF OPEN` on one port register clocked 57.0 ps from the mean
at FF.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Function | every supported segment decodes as T.88 | 12 of 12 bench runs pass (16 items), refinement_typical and reset_access among them | `make bench`, commit 6cd0fd8 |
| Line cycles | at most 16,000 per 14,400-pixel line | 14,436 (workload run); not guaranteed for content that keeps one context bank pair busy | bench workload, r08 |
| Memory BIST | March C- on 24 macros within 45,000 cycles, flags readable | 20,490 cycles, all 24 flags clear | bench bist, r08 |
| Coverage | 90% of lines and branches | lines 96.2%, branches 94.6% | `make coverage`, r08 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90%; 4 survivors that change no output | `make mutants`, r08 |
| Cells | planned size 133,072 (first estimate about 50,000) | 133,072 with the synthesis that keeps register names (r13, CI of commit f44506a); 128,679 at synthesis of the frozen RTL before it (r08) | r13, `scripts/count_units.py` |
| Placed timing | func WNS no worse than -56 ps at SS with OCV, 33 ps uncertainty, ideal clocks | func -39.2 ps (TNS -1.38 ns), bist -22.0 ps, shift met | r08 |
| Core clock | 900 MHz at SS and FF with OCV in func, bist and shift | current RTL, sign-off of r29: met, setup +1.7 ps at SS in func and bist (+99.5 ps at TT, +154.3 ps at FF), hold +6.6 ps at SS, +4.4 ps at TT and +2.0 ps at FF (worst of every mode); the flow's own extraction agrees (setup +1.7 ps at SS, hold +2.0 ps at FF). r28 before it: setup -19.6 ps at SS in the sign-off's reading. RTL before the repairs: met, sign-off of r24 setup +4.9 ps at SS, hold +1.2 ps at FF; r22: setup -49.0 ps; r12: setup -95.5 ps | `signoff`, r29; r24 |
| Register clock and crossings | 250 MHz; crossings bounded at 1.111 ns, each with a listed scheme | met at placement (r05); the crossings and structure checks pass on the placed frozen RTL | `signoff run --only crossings,structure`, r08 database |
| Clock tree | macros joined to the register tree, trunk designed for the die; port registers within 5% of the period of the mean | current RTL, r29: BUFx12f with clock wires on M5, a buffer chain for each macro, clock wires over 100 um buffered in the tree stage, and the port registers' late leaves on branches of their own from higher in the tree; routed and extracted, clk_core registers 413.6 to 599.9 ps at SS (mean 478.5), 258.8 to 413.7 ps at FF (mean 311.4), macros mean 496.2 ps at SS, clk_reg 114.9 to 121.3 ps at SS; port registers within 23.5 ps of the mean at FF in the final ECO's reading (limit 55.6 ps); no clock pin over the slew limit (r28: 22 clock-leaf inputs up to 405.3 ps at FF). RTL before the repairs: r24 `SIGNOFF OPEN` on a port register at 57.0 ps at FF, r25 44.8 ps | `make clock-report` and `signoff`, r29; r24 and r25 |
| Outline | die fixed at RTL freeze, 116,100 to 116,250 um2, 53% starting utilization | die 311.478 x 372.974 um (116,172 um2), aspect 1.197, 53.51% at global placement (CI of commit 1f54d0a, r15); r08 to r12 have 310.265 x 371.518 um | `scripts/check_floorplan.tcl`, CI |
| Pin sides | page port north, code stream west, register port and interrupts south | as planned | `scripts/check_floorplan.tcl`, CI |
| Scan | 12 chains within 2% of their mean | 12 chains of 1,300 and 1,301 flops (15,605 scan flops), 0.04% off the mean, in the final database; every chain shifts in the final netlist | `make own-checks`, r29 |
| Vt mix | SLVT at most 32% of cells | current RTL: 16.99% of 151,711 standard cells in r29's final database (R 104,688, L 21,247, SL 25,776); RTL before the repairs: 15.09% | `scripts/check_vt_mix.tcl`, r29 and r24 |
| Routing | no overflow, signals on M2 to M7 | current RTL, r29: global route without overflow (19.12% used), detailed route converged to 0 violations after 6 passes and the ECO's full reroute after 8; the sign-off's routing, drc and lvs checks pass | flow logs and `signoff`, r29 |
| Power | mesh on M8 and M9, IR drop within 2% at SS (12.6 mV at 0.63 V) | mesh on M8 and M9 with two-cut via stacks; current RTL, r29 at SS (0.63 V supply, 133 mW on the workload): VDD 4.45 mV (0.71%), VSS 7.33 mV (1.16%), static with ideal supplies on the M9 pins, macro power from the specification's figures | `signoff` (its ir check, and `signoff run --only ir` alike), r29, commit d1d6fe7 |
| Sign-off | SIGNOFF PASS in func, shift and bist at SS, TT and FF | current RTL: `SIGNOFF PASS` on r29 (commit d1d6fe7, `make signoff SIGNOFF_ARGS=--record`): 28 checks pass (slack 54 of 54, electrical 19 of 19, clocks 24 of 24, routing, drc, lvs, ir, bench, gatesim, equiv and the rest); lock, frozen, antenna, levels, faults and record do not apply. r28 failed slack and electrical. RTL before the repairs: r24 `SIGNOFF OPEN` (clocks) | `signoff`, r29; r24, commit 2def2c0 |

Rows that name r24 or r25 come from the layout of the RTL before the
repairs (commit 008fa5e and earlier): r24 is the release run of commit
2def2c0 (runs/r24_final_eco_release.rst) on r23's flow, r25 the whole flow
again (runs/r25_port_register_chains.rst). Rows that name r08 or r13 come
from the flow of their time through placement or synthesis, and r05 or r07
from the trial netlist of commit 059de2d. runs/runs.rst lists every run and
its record.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command, installed on the machine), OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator, Icarus Verilog and Python 3. Only a
`SIGNOFF PASS` from `signoff` signs the block off.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command: lint, model self-test, script self-test, bench, mutants, coverage, the flow through global placement with its gates, early sign-off and the Vt check |
| `make bench`, `make coverage`, `make mutants` | the function checks through `signoff run --only` |
| `make cases` | regenerates tests/cases from the reference model |
| `make text-rate` | the text-region rate at the ports at 2, 20 and 150 to 200 cycles of page-read latency, over two line layouts with 12 random glyph sets each, each page checked (scripts/text_rate.py) |
| `make flow-place`, `make flow-cts`, `make flow-grt`, `make flow-droute`, `make flow-route`, `make flow-eco-final`, `make flow-finish` | the implementation flow into build/flow, stage by stage; `flow-droute` is the detailed route, `flow-route` the timing ECO on its database (flow/eco.tcl gives late page-port registers a nearer clock with flow/port_leaf.tcl and repairs, flow/eco_route.tcl reroutes in a process of its own, flow/eco_vt.tcl then swaps threshold flavours only; off with `JBD_ECO=0`) and the fillers, `flow-eco-final` the final ECO on that database (flow/eco_final.tcl: threshold flavours for slew, hold and port-register clocks, M8 fill at supply strap ends, listed wire edits checked by the router's rule checker), `flow-finish` the GDS |
| `make flow-adopt ADOPT_STAGES=...` | stamps the results of stages that a run of the same inputs made before the stamps existed, so that later runs reuse them |
| `make handoff` | the flow up to date (`make flow-finish`, stages reused by digest), then the hand-off views of the final database into build/handoff: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, mode SDCs |
| `make own-checks` | the project's own checks on the final database and netlist |
| `make describe` | the scan and memory BIST descriptions of the final database, into build/handoff |
| `make signoff` | the whole flow to GDS with the ECO, the own checks, the hand-off views, `signoff run signoff/jbd.toml` and the run figures; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

`build/` is scratch; every result is rebuilt from the committed files. Each
stage restarts from the saved database of the stage before it. A stage is
redone only when the content of its inputs differs from the stamp that its
last run left beside its results (for example `floorplan.stamp`). The inputs
are the stage's sources and hooks, the ORFS settings that the stage reads
(including `DONT_USE_CELLS` and values given on the command line), the ORFS
scripts, the kit files that those settings name, and the database of the stage
before it. The thread count is not an input. A fresh checkout of an unchanged
commit therefore reuses a kept build folder, and each make target prints
`reused` or `redo` with the reason for every stage. A stamp that cannot be read
counts as a mismatch.

## What is where

| Folder | Contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file, top `jbd_top` |
| tb/ | the self-checking testbench and the overwrite models of the SRAM macros |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated test cases (program, stream and page images), and the bad cases of the run-figure check and of the descriptions |
| constraints/ | SDC for the func, shift and bist modes |
| flow/ | ORFS configuration and hooks: floorplan, macros, pins, power grid, scan, repair, clock tree |
| scripts/ | the project's own checks, and the stage reuse of the flow (stage_reuse.py) |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes, test guide, design review |
| runs/ | the runs table, run records and the layout picture |
| views/ | the LEF abstract and the Liberty timing models at SS, TT and FF, generated by `make handoff` (one session a corner) from run r29's final database, the signed-off layout of the current RTL; the sign-off's rebuilt check compares them with the views it builds again. Against r22 to r25's abstract, 415 of 506 pins moved along their edges within their regions. Release 1.0 (commit 2def2c0) holds r23's Liberty models and r22's abstract |

## Own checks

`signoff` is the sign-off. The scripts under scripts/ cover what it does not
measure. Each reports its progress, fails when it cannot run, and was seen to
fail once on a bad input.

| Script | Checks | Bad input seen to fail |
|---|---|---|
| `check_floorplan.tcl` | die and core at the coordinates fixed at RTL freeze, utilization at the start of placement, aspect, macro plan and orientation, keep-outs, pin sides, routing and supply layers, chains | pm_rreq_valid moved to the west edge (r03); r12's outline of 310.265 x 371.518 um |
| `count_units.py` | cells of the flat netlist per unit, by the registers and named nets that each cell drives; fails above 1% unattributed | tests/cases/count_units_bad, in CI (`make script-tests`) |
| `clock_report.tcl` | insertion delay, skew, worst setup pairs and where the delay builds up, for each clock and corner (`make clock-report`, part of `make signoff`) | a missing database; a sink pair without a path (fixed) |
| `handoff/check_lef.tcl`, `handoff/check_model.tcl` | the abstract's pins and supply shapes against the database; each Liberty model has arcs of both clocks | a deleted pin, a moved pin, no M8 supply; a model without clk_reg arcs |
| `write_chains.tcl` | traces the 12 chains in a database, writes their order, fails above 2% off the mean | a database before stitching (3_2_place_iop) |
| `check_runs.py` | BIST cycles and each macro's flag, line cycles, chain balance, read from the runs | tests/cases/runs_bad, in CI (`make script-tests`) |
| `describe_scan.tcl` | writes the chain description; the chain order against the database link by link, clock of every element, flops outside the chains | tests/cases/chains_bad, in CI (`make script-tests`) |
| `describe_bist.tcl` | writes the BIST description; the March C- run length from the RTL against the bench's BIST_CYCLES and cycle count, each collar against its macro | tests/cases/bist_bad, in CI (`make script-tests`) |
| `check_vt_mix.tcl` | SLVT share of cells at most 32% | a bad input when written (commit c996f5b) |
| `flow/eco_final.tcl` (its own checks) | every changed cell keeps its function, pins and size; no cell added or removed; no wire changed but the listed edits; the router's rule checker (`drt::check_drc`) finds nothing around each edit | the router's rule checker reports the M3 corner spacing of net4539 and _001147_ on r23's unedited final database (runs/r24_final_eco_release.rst) |
| `xprop_sim.sh` | four-state simulation in Icarus of the final netlist, no control output unknown after reset | a bad input when written (commit c996f5b) |
| `scan_shift_sim.sh` | shifts a pattern through every chain of the final netlist | a bad input when written (commit c996f5b) |

The block is flat, so flat timing across a hierarchy does not apply: there is
no partition whose views could differ from the flat netlist.

## RTL freeze

The RTL is frozen at commit 62f0de7 (logbook-jbd specification, RTL freeze).
Commit 6cd0fd8 changes it after freeze to mend two faults, each shown by a
testbench run that fails before the mend. After freeze an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed at a
die of 311.478 x 372.974 um (116,172 um2; core 2.052, 2.160 to 309.474,
370.710 um, aspect 1.197), the 53% starting utilization of the synthesis that
keeps every register's RTL name (commit 6537dbb, r13). The flow takes it as
coordinates, and `scripts/check_floorplan.tcl` holds the database to them
(53.51% at global placement in CI). Runs r08 to r12 have the smaller outline
of 310.265 x 371.518 um that 53% gave before the names were kept.

## Open items

signoff/pending lists each miss with its figure. In short:

- The sign-off margins of run r29 are thin: setup +1.7 ps at SS and hold
  +2.0 ps at FF. The timing ECO's full reroute moved setup from +6.3 to
  -7.9 ps, and flavour swaps won it back; a path that is already all SLVT
  cannot be mended that way.
- The port registers' branches (flow/port_clocks.tcl) load their tap nets:
  11 of the 13 chains hang on clknet_2_3_0 in r28 and r29, which moved the
  tree's latest leaf from +136.5 to +162.5 ps of the mean on r28's
  placement estimate.
- The wire edit that the final ECO made on the r23 to r25 layout (one M3
  wire of net4539) is kept in eco/r25/wire_edits.tcl. It ran inside
  flow/eco_final.tcl at commit 008fa5e, and the current flow does not run
  it. The flow has no incremental reroute of a few nets: the router in a
  new process reroutes the whole die (r23: 46.5 min, 40.4 GB), which is why
  the final fixes are flavours and metal only.
- The read data's stability across a core reset rests on the bridge's
  structure (the answer is loaded only with the acknowledge's rise and never
  while it is high). The testbench has no delays, so it cannot show a
  sampling hazard, and reset_access checks only the values that reads return.
- The M8 strap ends at macro halos sit 75 nm from same-net stack pads
  (M8.S.5 wants 80 nm from the strap's 80 nm end edge); the final ECO joins
  them, but flow/pdn.tcl still makes them.
- The clock gates' enable paths start the tree's repair at -232 ps (r23),
  since the gates' clock pins arrive about 200 ps before their registers.
- The gated registers' clock slew of 108 ps in r15's tree estimate is one
  flop 117 um from its leaf buffer (57.9 ps at SS once routed and
  extracted). The ECO gives such a clock pin a buffer of its own; the tree
  itself still leaves it there.
- The planned size in the specification (logbook-jbd specification, Cells)
  is the measured 133,072 cells, 2.7 times the first estimate of 50,000. It
  is within the size check's 1.5 times the ceiling of 100,000.
- The 16,000-cycle line limit holds for the measured content (14,436 cycles)
  but not for all content. Content that keeps one context bank pair busy, for
  example any noisy row under a blank row with GBTEMPLATE 1, can miss it, and
  the stall bound allows up to about 28,800 cycles (logbook-jbd
  specification, Stall bound).
- Text regions do not reach one row segment a cycle at any page-read
  latency. At the ports, the lowest of 24 runs (two line layouts, 12 random
  glyph sets each) for glyphs 30 high arithmetic, 60 high arithmetic and 30
  high SBHUFF 1 is 0.465, 0.672 and 0.525 segments a cycle at 2 cycles of
  page-read latency, 0.433, 0.455 and 0.459 at 20, and 0.081, 0.080 and
  0.075 at 150 to 200; other layouts may give less (`make text-rate`, record
  r30, RTL of commit 6cd0fd8; logbook-jbd specification, Text-region rate).
- CI takes 17 to 22 minutes on this machine (commit 3936fbe: 1,242 s; commit
  97873ca: 1,223 s; commit e85df9c: 1,128 s; commit 2def2c0: 1,330 s while
  the release run's sign-off ran beside it), about the aim of 20; commit
  d1d6fe7 took 1,962 s at low priority beside r29's sign-off, and it took
  38 minutes on earlier machines.
- Four mutants survive, and none can change an output: a stuck write enable on
  line buffer 2 (the strip cache's tag lookups read the old word, and the
  entry is rewritten in the next cycle); an inverted address bit of line
  buffer 3 after the merge of its two users (every access to that buffer is
  moved the same way); the reset value of the integer decoder's prefix counter
  (loaded before every use); and the abort term of the write-back entries'
  bank field (an entry's bank is read only while the entry is valid, and abort
  clears the valid bits).
- A whole `make signoff` from a clean checkout takes about 6 hours on this
  machine, at the limit of the aim: the stages from the RTL to the GDS took
  3 h 38 min in r23 (detailed route 51 min, the ECO with its full reroute
  and the flavour ECO 68 min), the final ECO 9 min and its GDS 11 min in
  r24; the release run, with every flow stage reused, took 2 h 37 min (the sign-off itself 126 min) for
  the own checks, clock report, views and sign-off. r25's flow from
  synthesis took 4 h 35 min on a new machine (the tree 45 min, detailed
  route 57 min, the ECO with its full reroute 93 min), and r28's from the
  tree stage 3 h 31 min (the tree 28 min, detailed route 61 min, the ECO
  with its full reroute and flavour swaps 78 min), and r29's from the tree
  stage 3 h 6 min (the tree 23 min, detailed route 57 min, the ECO with its
  full reroute and flavour swaps 68 min). r29's `make signoff`, with every
  flow stage reused, took 2 h 25 min (the sign-off itself 128 min, the last
  of it the routing check). Stage reuse lets a run go on from its last stage
  in a later session.
