# logbook-jbd

logbook-jbd is the JBIG2 page decoder of a continuous-feed printer controller.
Firmware parses the segment headers and loads the Huffman tables through the
register port. The block decodes generic, refinement, symbol-dictionary and
text-region data from a 64-bit code stream and composes the result into the
page bitmap in DRAM through a 128-bit page-memory port. It is one flat ASAP7
block at 900 MHz with 24 SRAM macros. The SoC carries four instances, one per
colorant plane.

![Routed layout](runs/images/jbd_routed.png)

The picture is the routed layout of the frozen RTL (run r11): context banks
in the south band with their drain and port registers in the channels between
them, auxiliary banks in the centre, line buffers and symbol store in the
north under the page port; M2 to M7 signal wires over the standard-cell area.

**The block is not signed off.** The frozen RTL has been carried through the
whole flow to a GDS and the whole sign-off has run on it once (r12):
bench, coverage, mutants, equivalence, gate-level simulation, crossings,
structure, placement, grid, macros, power, ir, parasitics, corners, clocks,
sdc, constrained and exceptions pass; setup misses by 95.5 ps at SS and hold
by 7.9 ps at FF, 456 pins break the slew limit, the route stopped after two
passes with 6,928 of the router's violations, which the deck's DRC and LVS
see too, and the rtl check fails on names that synthesis changed. Each miss
stands in signoff/pending.

Since then the flow has gained the fixes for those classes: the synthesis
that keeps register names, the supply grid clear of the router's and the
deck's markers, a buffered test_mode net, the port reset at the page-memory
strip, a clock tree with faster buffers and macro chains, margins in the
repairs, the router run to convergence, and a timing ECO on the routed
database. Run r15 carries all of it: its detailed route converged to 0 of
the router's violations after 35 passes, and the sign-off's rtl check passes
on its global-route netlist. Extracted after the route, it missed setup by
111.9 ps at SS with 14 slew misses; the ECO moved the two page-port output
gates to their pins and repaired setup to -11.0 ps and hold to +10 ps before
its reroute. Run r19 repeated r15 from an empty build folder on a new
machine to the same figures (detailed route 109 min on 14 threads, 42.0 GB);
the ECO's reroute, in a process of its own, showed 2.1 million violations at
30% of its first pass and was stopped: it does not yet keep the wires of the
unchanged nets (runs/r19_clean_repeat.rst). No run of the current flow has
reached the GDS or the sign-off. Run r20 moved the page write pins into one
group with pm_wr_ready amid its registers and fixed each masked output's
register and gate at its pin: at placement the page port's paths went from
-116.9 ps to +67 ps and better, and the placement repair from -127.1 to
-65.3 ps (runs/r20_page_port_placement.rst). Run r21 carried that
placement from an empty build folder through the tree (-26.2 ps after its
repair, against r19's -87.3 ps) and global route (-19.7 ps, TNS -0.35 ns,
no overflow, against r15's -72.6 ps), in 85 minutes to the router on this
machine. Its detailed route reached 19 violations after eight passes (M3
spacing between scan-enable wire ends and the supply stacks' M3 pads)
and was then killed for memory in the router's stubborn-tiles pass, past
49 GB, on 14 and on 8 threads alike (runs/r21_page_port_route.rst); no
router database of this placement exists yet, and the ECO has not run on
it.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Function | every supported segment decodes as T.88 | 10 of 10 bench runs pass | `make bench`, r08 |
| Line cycles | at most 16,000 per 14,400-pixel line | 14,436 (workload run); not guaranteed for content that keeps one context bank pair busy | bench workload, r08 |
| Memory BIST | March C- on 24 macros within 45,000 cycles, flags readable | 20,490 cycles, all 24 flags clear | bench bist, r08 |
| Coverage | 90% of lines and branches | lines 96.2%, branches 94.6% | `make coverage`, r08 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90%; 4 survivors that change no output | `make mutants`, r08 |
| Cells | planned size 133,072 (first estimate about 50,000) | 133,072 with the synthesis that keeps register names (r13, CI of commit f44506a); 128,679 at synthesis of the frozen RTL before it (r08) | r13, `scripts/count_units.py` |
| Placed timing | func WNS no worse than -56 ps at SS with OCV, 33 ps uncertainty, ideal clocks | func -39.2 ps (TNS -1.38 ns), bist -22.0 ps, shift met | r08 |
| Core clock | 900 MHz at SS and FF with OCV in func, bist and shift | routed and extracted: setup -95.5 ps at SS in func and bist (func TNS -3.73 ns, 320 endpoints), output setup -7.5 ps, hold -7.9 ps at FF (13 endpoints); met at TT, in shift setup, and for recovery, removal, gating and pulse width | `signoff`, r12 |
| Register clock and crossings | 250 MHz; crossings bounded at 1.111 ns, each with a listed scheme | met at placement (r05); the crossings and structure checks pass on the placed frozen RTL | `signoff run --only crossings,structure`, r08 database |
| Clock tree | macros joined to the register tree, trunk designed for the die | BUFx12 with clock wires on M5 and a buffer for each macro (r12: registers 426 to 595 ps at SS, skew 169 ps, macros 72 ps after the registers); BUFx12f and a buffer chain for each macro from r15 on (after the tree: registers 447 to 575 ps, skew 128 ps, macros 27 ps after) | `make clock-report`, r12, r15 |
| Outline | die fixed at RTL freeze, 116,100 to 116,250 um2, 53% starting utilization | die 311.478 x 372.974 um (116,172 um2), aspect 1.197, 53.51% at global placement (CI of commit 1f54d0a, r15); r08 to r12 have 310.265 x 371.518 um | `scripts/check_floorplan.tcl`, CI |
| Pin sides | page port north, code stream west, register port and interrupts south | as planned | `scripts/check_floorplan.tcl`, CI |
| Scan | 12 chains within 2% of their mean | 12 chains of 1,266 and 1,267 flops, 0.07% off the mean, in the final database; every chain shifts in the final netlist (r12); 1,300 and 1,301 at global placement with the synthesis that keeps register names (CI of commit f44506a) | r12, CI |
| Vt mix | SLVT at most 32% of cells | 15.80% in the final database | `scripts/check_vt_mix.tcl`, r12 |
| Routing | no overflow, signals on M2 to M7 | r15: global route without overflow (21.06% used), detailed route converged to 0 violations after 35 passes; not yet judged by the sign-off. r12: 6,928 of the router's violations after two passes, the deck's DRC fails 16 of 19 judged rules, LVS finds 211 shorts | r12, r15 |
| Power | mesh on M8 and M9, IR drop within 2% | mesh on M8 and M9 with via stacks; the sign-off's power check passes, 135.28 mW with the macros at the specification's estimates; the sign-off's ir check passes; the flow's own drop analysis reads 8.93 mV on VDD and 14.4 mV on VSS | r11, r12 |
| Sign-off | SIGNOFF PASS in func, shift and bist at SS, TT and FF | not signed off: `SIGNOFF FAIL`, 22 checks pass, routing, drc, lvs and electrical fail, rtl and slack are open | r12 |

The figures come from the frozen RTL, commit 62f0de7, with the flow of commit
85b0a43 through placement (r08), of commit 8ab7b31 for the tree (r09) and of
commit 3287ff7 for routing, GDS, the own checks and the sign-off (r11, r12),
unless the row names r05 or r07, which are the trial netlist of commit
059de2d. Later commits change synthesis and the supply grid (r12, r13). runs/runs.rst lists
every run and its record.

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
| `make flow-place`, `make flow-cts`, `make flow-grt`, `make flow-droute`, `make flow-route`, `make flow-finish` | the implementation flow into build/flow, stage by stage; `flow-droute` is the detailed route, `flow-route` the timing ECO on its database (flow/eco.tcl repairs, flow/eco_route.tcl reroutes in a process of its own; off with `JBD_ECO=0`) and the fillers |
| `make flow-adopt ADOPT_STAGES=...` | stamps the results of stages that a run of the same inputs made before the stamps existed, so that later runs reuse them |
| `make handoff` | the hand-off views of the final database into build/handoff: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, mode SDCs |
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
| `xprop_sim.sh` | four-state simulation in Icarus of the final netlist, no control output unknown after reset | a bad input when written (commit c996f5b) |
| `scan_shift_sim.sh` | shifts a pattern through every chain of the final netlist | a bad input when written (commit c996f5b) |

The block is flat, so flat timing across a hierarchy does not apply: there is
no partition whose views could differ from the flat netlist.

## RTL freeze

The RTL is frozen at commit 62f0de7 (logbook-jbd specification, RTL freeze).
After freeze an RTL change needs a reason from a report, a review or a
failing test. The outline is fixed at a die of 311.478 x 372.974 um (116,172
um2; core 2.052, 2.160 to 309.474, 370.710 um, aspect 1.197), the 53%
starting utilization of the synthesis that keeps every register's RTL name
(commit 6537dbb, r13). The flow takes it as coordinates, and
`scripts/check_floorplan.tcl` holds the database to them (53.51% at global
placement in CI). Runs r08 to r12 have the smaller outline of 310.265 x
371.518 um that 53% gave before the names were kept.

## Open items

signoff/pending lists each miss with its figure. In short:

- Setup misses by 95.5 ps at SS on r12's routed design, the last one that
  the sign-off has judged. On r15's route, extracted, it missed by 111.9 ps
  (TNS -19.4 ns), again led by the context store's drain registers into
  its write data; an RTL cut of that path needs a registered drain choice,
  which changes the write-back pipeline and has not been made (r18). The
  ECO repaired r15 to -11.0 ps before its reroute, worst at the page write
  request's data registers; the figure after the reroute and the sign-off's
  are not yet measured.
- The page port's masked outputs: global placement put the gates that join
  the port reset's mask with pm_wr_valid and pm_rdata_ready about 115 um
  from their pins (-42.3 and -22.7 ps, r15 extracted). The ECO moves such a
  gate and its output buffer to the pin; the placement itself still puts
  them far away.
- In r15 the placement repair ended at -127 ps against r12's -21.7 ps, on
  the macros' write data behind the BIST collars; after the tree both runs
  stand near -87 ps. The clock gates' enable paths start the tree's repair
  at -475 ps, since the gates' clock pins arrive about 190 ps before their
  registers.
- Hold misses by 7.9 ps at FF on 13 scan inputs, and 456 pins break the
  0.32 ns slew limit at SS, worst the clock gates' test-enable pins (r12).
  The test_mode net is buffered from r15 on: r15's route, extracted, has 14
  pins over the limit, which the ECO repairs with its hold misses.
- Detailed routing stopped after two passes in r12 and left 6,928
  violations, which the deck's DRC and LVS saw too. r15's route, with the
  grid fixes of commits 21b4008 and f44506a, converged to 0 violations after
  35 passes (2 h 49 min, 41.5 GB on 12 threads); the sign-off's routing,
  drc and lvs checks have not run on it.
- The rtl check failed on r12's netlist. With the synthesis that keeps
  register names it passes on r15's global-route netlist (the sign-off's
  check, 15,899 of 15,900 next states proved and the last on random runs);
  its pending row is gone.
- The gated registers' clock slew of 108 ps in r15's tree estimate is one
  flop 117 um from its leaf buffer (57.9 ps at SS once routed and
  extracted). The ECO gives such a clock pin a buffer of its own; the tree
  itself still leaves it there.
- The hand-off views are built by `make handoff` but not committed, since no
  run has reached a final database with the current flow (jbd:rebuilt in
  signoff/pending).
- The planned size in the specification (logbook-jbd specification, Cells)
  is the measured 133,072 cells, 2.7 times the first estimate of 50,000. It
  is within the size check's 1.5 times the ceiling of 100,000.
- The 16,000-cycle line limit holds for the measured content (14,436 cycles)
  but not for content built to keep one context bank pair busy (logbook-jbd
  specification, Stall bound).
- Text-region speed falls with page-memory latency, to 0.58 segments a cycle
  at 20 cycles of read latency (logbook-jbd specification, Text-region rate).
- CI takes 38 minutes (commit 1f54d0a), against an aim of 20. Its longest
  branch is the flow: synthesis (10.5 min, ABC on one thread) and global
  placement (15 min, of which 3 min is the scan stitch's nearest-neighbour
  ordering and the rest the placer, which gains little from more threads).
  The checks of the placed database now run side by side.
- Four mutants survive, and none can change an output: a stuck write enable on
  line buffer 2 (the strip cache's tag lookups read the old word, and the
  entry is rewritten in the next cycle); an inverted address bit of line
  buffer 3 after the merge of its two users (every access to that buffer is
  moved the same way); the reset value of the integer decoder's prefix counter
  (loaded before every use); and the abort term of the write-back entries'
  bank field (an entry's bank is read only while the entry is valid, and abort
  clears the valid bits).
- The own checks pass on the routed design of r11: the chain trace, the scan
  shift and four-state simulations, the Vt share and the outline. They have
  not run on r15.
- A whole `make signoff` from a clean checkout does not fit in about 6
  hours: in r15 the flow to the router's database took 5.6 hours (detailed
  routing 2 h 49 min of it), before the ECO, the GDS and the sign-off (2.8 h
  in r12). On the machine of r21 the stages up to the router took 85
  minutes and the router's first eight passes 50 minutes on 14 threads; the
  route has not converged there (above). Stage reuse lets a run go on from its last
  stage in a later session.
