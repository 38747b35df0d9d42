# logbook-jbd

logbook-jbd is the JBIG2 page decoder of a continuous-feed printer controller.
Firmware parses the segment headers and loads the Huffman tables through the
register port. The block decodes generic, refinement, symbol-dictionary and
text-region data from a 64-bit code stream and composes the result into the
page bitmap in DRAM through a 128-bit page-memory port. It is one flat ASAP7
block at 900 MHz with 24 SRAM macros. The SoC carries four instances, one per
colorant plane.

![Routed layout](runs/images/jbd_routed.png)

The picture is the final layout of run r28 (`make flow-image
FLOW_IMAGE_STAGE=6_final`) on the RTL of commit 6cd0fd8, which is not yet
signed off: context banks in the south band with their drain and port
registers in the channels between them, auxiliary banks in the centre, line
buffers and symbol store in the north under the page port; M2 to M7 signal
wires over the standard-cell area.

**The block is not signed off.** Commit 6cd0fd8 mends two faults found at
the ports after the layout: the SLTP bit of a refinement region with
GRTEMPLATE 1 and TPGRON was decoded in the context of reference pixel
(x+1, y) instead of (x, y), and a register write acknowledged just after
rst_core_n fell could be lost. Each has a testbench run that fails before
the mend (refinement_typical, reset_access).

Run r28 (runs/r28_port_branches.rst) laid that RTL out to the GDS. Its tree
stage gives the page port's late clock leaves a last branch of their own
from higher in the tree (flow/port_clocks.tcl), which brought the 395
port registers from up to +66.6 ps (r27) to within -18.9 to +15.0 ps of the
clk_core registers' mean on the placement estimate, +27.5 ps on the
extracted router database and 25.4 ps at FF after the final ECO, against
the 55.6 ps that the sign-off allows (r26, without it: +252.6 ps). Its
final database has two misses that the flow's final ECO cannot mend, so no
whole sign-off has been run on it:

- setup -11.3 ps at SS (TNS -200.4 ps) on an all-SLVT path across the die
  from u_mq_decoder to u_refine_context in the flow's reading, -19.6 ps (46
  endpoints) on the page-port input pm_wr_ready in the sign-off's, which
  reads one corner at a time;
- 22 clock-leaf buffer inputs over the 320 ps slew limit at SS (worst
  384.0 ps), on two level-6 clock nets that drive 13 and 15 leaf buffers
  over up to 127 um without a wire buffer.

Both need a new run from the tree stage. The layout and sign-off figures
below that name r24 or r25 belong to the RTL before the repairs (commit
008fa5e). Release 1.0 (commit 2def2c0, run r24) gave `SIGNOFF OPEN` with
one open item, a page-port register clocked 57.0 ps from the mean at FF.
Run r25 brought that to 44.8 ps, and its sign-off (commit 75f5456) failed
only on the pending row of that item, which had become stale and is now
removed. Every other check passed or did not apply (lock, frozen and
antenna).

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
| Core clock | 900 MHz at SS and FF with OCV in func, bist and shift | current RTL: missed at SS, flow's own timing on r28's rerouted extraction: setup -11.3 ps (TNS -200.4 ps), hold +5.7 ps at SS and +2.0 ps at FF; not yet judged by `signoff`. RTL before the repairs: met, sign-off of r24: setup +4.9 ps at SS in func and bist and hold +1.2 ps at FF in func and shift, +4.3 ps at SS, +6.3 ps at TT (worst of every mode and corner); the flow's own extraction agrees: setup +4.9 ps at SS, hold +4.3 ps at SS and +1.2 ps at FF. r23 before the final ECO: hold -4.8 ps at FF (7 endpoints); r22: setup -49.0 ps; r12: setup -95.5 ps | `signoff`, r24; r28 |
| Register clock and crossings | 250 MHz; crossings bounded at 1.111 ns, each with a listed scheme | met at placement (r05); the crossings and structure checks pass on the placed frozen RTL | `signoff run --only crossings,structure`, r08 database |
| Clock tree | macros joined to the register tree, trunk designed for the die; port registers within 5% of the period of the mean | current RTL: the port registers' late leaves on branches of their own from higher in the tree; r28: port registers -18.9 to +15.0 ps from the mean on the placement estimate after the tree, worst +27.5 ps on the extracted router database and 25.4 ps at FF after the final ECO (r26, before the branches: +252.6 ps); 22 clock-leaf inputs over the 320 ps slew limit at SS on two level-6 nets (worst 384.0 ps). RTL before the repairs: BUFx12f with clock wires on M5, a buffer chain for each macro and the page-port registers' clocks brought forward; r24 routed and extracted: clk_core registers 372.2 to 528.7 ps at SS (mean 435.6, skew 156.5 ps), 239.6 to 370.7 ps at FF, macros mean 465.6 ps at SS, clk_reg 84.0 to 98.6 ps. Port registers: within 55.6 ps of the mean at SS (51.9 ps) and TT (54.4 ps), 57.0 ps at FF on u_page_engine read_data_valid, r25's flow 44.8 ps at FF, every clocks item of its sign-off passing (r22: 118.7 ps at SS) | `make clock-report` and `signoff`, r24 and r25; r28 |
| Outline | die fixed at RTL freeze, 116,100 to 116,250 um2, 53% starting utilization | die 311.478 x 372.974 um (116,172 um2), aspect 1.197, 53.51% at global placement (CI of commit 1f54d0a, r15); r08 to r12 have 310.265 x 371.518 um | `scripts/check_floorplan.tcl`, CI |
| Pin sides | page port north, code stream west, register port and interrupts south | as planned | `scripts/check_floorplan.tcl`, CI |
| Scan | 12 chains within 2% of their mean | 12 chains of 1,300 and 1,301 flops, 0.06% off the mean, in the final database; every chain shifts in the final netlist (r24) | `make own-checks`, r24 |
| Vt mix | SLVT at most 32% of cells | current RTL: 16.55% of 153,215 cells in r28's final database (the final ECO's count); RTL before the repairs: 15.09% | flow log, r28; `scripts/check_vt_mix.tcl`, r24 |
| Routing | no overflow, signals on M2 to M7 | current RTL, r28: global route without overflow (19.13% used), detailed route and the ECO's full reroute converged to 0 violations after 8 passes each; RTL before the repairs: 19.81% used and 0 violations (r23); r24: the sign-off's routing check, the deck's DRC (244 of 1,216 windows) and lvs pass | flow logs, r28; `signoff`, r24 |
| Power | mesh on M8 and M9, IR drop within 2% at SS (12.6 mV at 0.63 V) | mesh on M8 and M9 with two-cut via stacks; current RTL, r28 at SS: VSS 6.55 mV (1.04%) in the ir check's own log, VDD not computed (a partial sign-off run, stopped before it reported the item); RTL before the repairs, r25's sign-off computed the drop at TT only: VDD 11.0 mV (1.75% of 0.63 V), VSS 6.90 mV (1.10%); not yet computed at SS, where the specification's limits now put it | `signoff --only`, r28; `signoff`, r25 (RTL before the repairs) |
| Sign-off | SIGNOFF PASS in func, shift and bist at SS, TT and FF | not signed off: r28, the layout of the current RTL, fails slack (setup -19.6 ps at SS in func and bist, 46 endpoints, the page-port input pm_wr_ready the worst) and electrical (clock-leaf input slew up to 405.3 ps against 320 ps) in a partial sign-off run (stopped before its verdict), so no whole sign-off has been run on it; RTL before the repairs: r24 `SIGNOFF OPEN` (clocks), r25 failed only on a stale pending row | r28; r24, commit 2def2c0; r25, commit 75f5456 |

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
| views/ | the LEF abstract and the Liberty timing models at SS, TT and FF, generated by `make handoff` (one session a corner) from run r28's final database, the first layout of the current RTL (commit 5cae96e's flow results), which is not signed off; against r22 to r25's abstract, 415 of 506 pins moved along their edges within their regions. Release 1.0 (commit 2def2c0) holds r23's Liberty models and r22's abstract |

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

- The current RTL's layout, r28, is not signed off. Its final database
  misses setup at SS by 11.3 ps on an all-SLVT path that crosses the die
  (u_mq_decoder candidate[1][38] to u_refine_context complete_word[26]),
  which flavour swaps cannot mend, and 22 clock-leaf buffer inputs on
  clknet_6_52 and clknet_6_50 exceed the 320 ps slew limit at SS (worst
  384.0 ps): the tree builder put no wire buffer on those two level-6 nets,
  and the tree stage judges slew on the placement estimate only. Both need
  a new run from the tree stage. The flow at commit c3c43f1 makes both
  changes: the tree stage's hook buffers clock wires longer than 100 um
  (repair_clock_nets; on r28's tree 18 buffers on 17 nets took those inputs
  to 129 ps, placement estimate), and the timing ECO repairs setup to a
  30 ps margin (r28's repair reached +7.7 ps, and the full reroute gave
  -24.5 ps). No run of that flow has ended yet.
- The port registers' branches (flow/port_clocks.tcl) load their tap nets:
  11 of the 13 chains hang on clknet_2_3_0 in r28, which moved the tree's
  latest leaf from +136.5 to +162.5 ps of the mean on the placement
  estimate.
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
- CI takes 17 to 22 minutes on this machine (commit 3936fbe: 1,242 s; commit 97873ca: 1,223 s; commit
  e85df9c: 1,128 s; commit 2def2c0: 1,330 s while the release run's sign-off
  ran beside it), about the aim of 20; it took 38 minutes on earlier
  machines.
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
  with its full reroute and flavour swaps 78 min). Stage reuse lets a run
  go on from its last stage in a later session.
