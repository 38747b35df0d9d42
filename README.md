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
FLOW_IMAGE_STAGE=6_final`): context banks in the south band with their drain
and port registers in the channels between them, auxiliary banks in the
centre, line buffers and symbol store in the north under the page port; M2
to M7 signal wires over the standard-cell area.

**The block is signed off.** The whole sign-off of commit d1d6fe7 on run r29
(`make signoff SIGNOFF_ARGS=--record`) gave `SIGNOFF PASS`: 28 checks pass,
and lock, frozen, antenna, levels, faults and record do not apply. Lock does
not apply in the clean clone that the run used, and `signoff lock` passes on
its own. Two targets that the sign-off does not judge are listed as misses in
signoff/pending and under Open items: the text-region rate and the
line-cycle limit for all content.

Run r29 (runs/r29_clock_wires_eco_margin.rst) is the layout of the RTL of
commit 6cd0fd8, and views/ holds its abstract and timing models. Figures in
the table come from that sign-off (runs/signoff.csv) unless the row names
another source. runs/runs.rst lists every run and its record.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Function | every supported segment decodes as T.88 | bench 16 of 16 items on the RTL, gatesim 24 of 24 on the final netlist | `signoff`, r29 |
| Line cycles | at most 16,000 per 14,400-pixel line | 14,436 on the workload; not guaranteed for content that keeps one context bank pair busy | `signoff` bench, r29 |
| Memory BIST | March C- on 24 macros within 45,000 cycles, flags readable | 20,490 cycles, all 24 flags clear | `signoff` bench, r29 |
| Coverage | 90% of lines and branches | lines 96.2%, branches 94.8% | `signoff`, r29 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90.0%; 4 survivors that change no output | `signoff`, r29 |
| Cells | planned size 133,072 (first estimate about 50,000) | 133,709 at synthesis, 151,711 standard cells in the final database | `signoff` size and placement, r29 |
| Core clock | 900 MHz at SS and FF with OCV in func, bist and shift | met: setup +1.7 ps at SS in func and bist (+99.5 ps at TT, +154.3 ps at FF), hold +6.6 ps at SS, +4.4 ps at TT and +2.0 ps at FF (worst of every mode) | `signoff` slack, r29 |
| Register clock and crossings | 250 MHz; crossings bounded at 1.111 ns, each with a listed scheme | met in every mode and corner; the crossings check passes on 85 crossings | `signoff` slack and crossings, r29 |
| Port budgets | pm_ 720 ps, cs_ 500 ps, reg_ 2.0 ns each way; port registers within 5% of the period of the mean | met; every port register within the 55.6 ps of the mean that the clocks check allows, at every corner (the final ECO read 23.5 ps at FF at most) | `signoff` slack and clocks, r29 |
| Clock tree | macros joined to the register tree, trunk designed for the die | BUFx12f with clock wires on M5, a buffer chain for each macro, clock wires over 100 um buffered, the port registers' late leaves on branches of their own; clk_core registers 413.6 to 599.9 ps at SS (mean 478.5), 258.8 to 413.7 ps at FF (mean 311.4), macros 496.2 ps at SS on average, clk_reg 114.9 to 121.3 ps at SS; no clock pin over the slew limit | `make clock-report` and `signoff` clocks, r29 |
| Outline | rectangle of aspect 1.0 to 1.3 at 53% starting utilization, fixed at RTL freeze | die 311.478 x 372.974 um (116,172 um2), aspect 1.197, 53.49% at global placement (CI of commit 8c309df) | `scripts/check_floorplan.tcl`, CI |
| Pin sides | page port north, code stream west, register port and interrupts south | as planned | `scripts/check_floorplan.tcl`, CI |
| Scan | 12 chains within 2% of their mean, shift at 100 MHz | 12 chains of 1,300 and 1,301 flops (15,605 scan flops), 0.04% off the mean; every chain shifts in the final netlist; shift mode met | `make own-checks` and `signoff`, r29 |
| Vt mix | SLVT at most 32% of cells | 16.99% of 151,711 standard cells (R 104,688, L 21,247, SL 25,776) | `scripts/check_vt_mix.tcl`, r29 |
| Routing | no overflow, signals on M1 to M7 | signals on M2 to M7; global route without overflow (19.12% used); detailed route 0 violations; routing, drc and lvs pass | flow logs and `signoff`, r29 |
| Power | mesh on M8 and M9, IR drop within 2% at SS (12.6 mV at 0.63 V) | mesh on M8 and M9 with two-cut via stacks; 133 mW on the workload at SS; VDD 4.45 mV (0.71%), VSS 7.33 mV (1.16%), static with ideal supplies on the M9 pins, macro power from the specification's figures | `signoff` ir, r29 |
| Sign-off | SIGNOFF PASS in func, shift and bist at SS, TT and FF | `SIGNOFF PASS`: slack 54 of 54, electrical 19 of 19, clocks 24 of 24, and the other checks that apply | `signoff`, r29, commit d1d6fe7 |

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
| eco/ | the final ECO's wire-edit list of an earlier layout (r23 to r25), kept as the example of the edit format that flow/eco_final.tcl takes; the current flow runs no wire edit |
| views/ | the LEF abstract and the Liberty timing models at SS, TT and FF of run r29's final database, generated by `make handoff` (one session a corner); the sign-off's rebuilt check compares them with the views that it builds again |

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
The layout is built from the RTL of commit 6cd0fd8, which mends two faults
after freeze, each with a testbench run that fails without the mend
(refinement_typical, reset_access). Any further RTL change needs a reason
from a report, a review or a failing test. The outline is fixed at a die of
311.478 x 372.974 um (116,172 um2; core 2.052, 2.160 to 309.474, 370.710 um,
aspect 1.197), the 53% starting utilization of the synthesis that keeps
every register's RTL name. The flow takes it as coordinates, and
`scripts/check_floorplan.tcl` holds the database to them (53.49% at global
placement in CI).

## Open items

signoff/pending lists each miss with its figure. In short:

- Text regions do not reach one row segment a cycle at any page-read
  latency. At the ports, the lowest of 24 runs (two line layouts, 12 random
  glyph sets each) for glyphs 30 high arithmetic, 60 high arithmetic and 30
  high SBHUFF 1 is 0.465, 0.672 and 0.525 segments a cycle at 2 cycles of
  page-read latency, 0.433, 0.455 and 0.459 at 20, and 0.081, 0.080 and
  0.075 at 150 to 200; other layouts may give less (`make text-rate`, record
  r30, RTL of commit 6cd0fd8; logbook-jbd specification, Text-region rate).
- The 16,000-cycle line limit holds for the measured content (14,436 cycles)
  but not for all content. Content that keeps one context bank pair busy, for
  example any noisy row under a blank row with GBTEMPLATE 1, can miss it, and
  the stall bound allows up to about 28,800 cycles (logbook-jbd
  specification, Stall bound).
- The sign-off margins are thin: setup +1.7 ps at SS and hold +2.0 ps at FF
  (r29). The timing ECO's full reroute costs setup (-14.2 ps in r29), and
  the last repairs after it are threshold-flavour swaps, which cannot mend a
  path that is already all SLVT. The flow has no sizing ECO that reroutes
  only the nets it touches: the router in a new process reroutes the whole
  die (56 min and 37.8 GB in r29).
- The port registers' branches load their tap nets: in r29, 11 of the 13
  branch chains hang on clknet_2_3_0 and 2 on clknet_1_1_1, which delays the
  other leaves under those nets.
- The read data's stability across a core reset rests on the bridge's
  structure (the answer is loaded only with the acknowledge's rise and never
  while it is high). The testbench has no delays, so it cannot show a
  sampling hazard, and reset_access checks only the values that reads return.
- The M8 strap ends at macro halos sit 75 nm from same-net stack pads
  (M8.S.5 wants 80 nm from the strap's 80 nm end edge). The final ECO joins
  them, but flow/pdn.tcl still makes them.
- The clock gates' enable paths start the tree's setup repair at -213.3 ps
  (r29, u_symbol_path/u_store_clock_gate), since the gates' clock pins
  arrive about 200 ps before their registers.
- The tree builder leaves a gated register far from its leaf buffer where
  the placement put it. The timing ECO gives such a clock pin a buffer of
  its own (flow/clock_leaf.tcl).
- The block has 133,709 cells at synthesis, 2.7 times the first estimate of
  50,000 and within the size check's 1.5 times the ceiling of 100,000. The
  specification's planned size (logbook-jbd specification, Cells) is the
  133,072 of the frozen RTL.
- Four mutants survive, and none can change an output: a stuck write enable on
  line buffer 2 (the strip cache's tag lookups read the old word, and the
  entry is rewritten in the next cycle); an inverted address bit of line
  buffer 3 after the merge of its two users (every access to that buffer is
  moved the same way); the reset value of the integer decoder's prefix counter
  (loaded before every use); and the abort term of the write-back entries'
  bank field (an entry's bank is read only while the entry is valid, and abort
  clears the valid bits).
- CI takes 17 to 22 minutes on this machine (1,338 s for commit 3549662,
  1,054 s for commit 8c309df), about the aim of 20.
- A whole `make signoff` from a clean checkout takes about 6 hours 15
  minutes: synthesis to placement 44 min (r26), the tree to the GDS 3 h 6 min
  (r29: the tree 23 min, detailed route 57 min, the timing ECO with its full
  reroute and flavour swaps 68 min), and the own checks, clock report, views
  and sign-off 2 h 25 min (r29, every flow stage reused). Stage reuse lets a
  run go on from its last stage in a later session.
