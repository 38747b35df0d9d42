# logbook-jbd

logbook-jbd is the JBIG2 page decoder of a continuous-feed printer controller.
Firmware parses the segment headers and loads the Huffman tables through the
register port. The block decodes generic, refinement, symbol-dictionary and
text-region data from a 64-bit code stream and composes the result into the
page bitmap in DRAM through a 128-bit page-memory port. It is one flat ASAP7
block at 900 MHz with 24 SRAM macros. The SoC carries four instances, one per
colorant plane.

![Placed layout](runs/images/jbd_placed.png)

The picture is the detailed placement of run r05 (context banks in the south
band, auxiliary banks in the centre, line buffers and symbol store in the
north under the page port).

**The block is not signed off.** It has been carried through detailed
placement only; clock tree, routing, GDS and the whole sign-off run have not
been done, and placed timing misses its target by a wide margin.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Function | every supported segment decodes as T.88 | 10 of 10 bench runs pass | `make bench`, r04 |
| Line cycles | at most 16,000 per 14,400-pixel line | 14,428 (workload run); not guaranteed for content that keeps one context bank pair busy | bench workload, r04 |
| Memory BIST | March C- on 24 macros within 45,000 cycles, flags readable | 20,490 cycles, all 24 pass | bench bist, r04 |
| Coverage | 90% of lines and branches | lines 96.0%, branches 94.6% | `make coverage`, r05 RTL |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95%; 2 survivors that change no output | `make mutants`, r05 RTL |
| Cells | about 50,000 | 116,066 at synthesis (SEGMENT_WIDTH 64) | r01, r05 |
| Core clock | 900 MHz at SS with OCV, 33 ps setup uncertainty | func WNS -596 ps, TNS -611 ns after detailed placement (ideal clocks) | r05 |
| BIST mode | 900 MHz | WNS -446 ps, TNS -371 ns after detailed placement | r05 |
| Shift mode | 100 MHz, 12 chains within 2% | met after detailed placement; 12 chains of 1,150 and 1,151 flops | r05, `scripts/check_floorplan.tcl` |
| Register clock | 250 MHz, asynchronous, crossings bounded at 1.111 ns | met after detailed placement (+1,561 ps on clk_reg, +741 ps on the crossings) | r05 |
| Hold | at SS and FF, 8 ps uncertainty | -71 ps at SS with ideal clocks, before the clock tree and hold repair; FF not timed | r05 |
| Outline | aspect 1.0 to 1.3 at 53% starting utilization | die 306.3 x 366.8 um, aspect 1.2, 53.5% | r05 |
| Pin sides | page port north, code stream west, register port and interrupts south | as planned | `scripts/check_floorplan.tcl`, r05 |
| Vt mix | SLVT at most 32% of cells | 16.0% at global placement | `scripts/check_vt_mix.tcl`, r05 |
| Layers and power | signals M1 to M7, power on M8 and M9, IR drop within 2% | grid on M8 and M9 with via stacks; IR drop not run | r05 |
| Sign-off | SIGNOFF PASS in func, shift and bist | not run | |

The figures come from commit 059de2d (the RTL, constraints and flow of run
r05); runs/runs.rst lists every run and its record.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command, installed on the machine), OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command: lint, model self-test, bench, mutants, the flow through global placement with its gates, early sign-off and the Vt check |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make coverage`, `make mutants` | coverage and mutant checks |
| `make cases` | regenerates tests/cases from the reference model |
| `make flow-place-global`, `make flow-place`, ... `make flow-finish` | the implementation flow into build/flow, stage by stage |
| `make signoff` | the whole flow, the project's own checks and `signoff run signoff/jbd.toml` |

`build/` is scratch; every result is rebuilt from the committed files.

## What is where

| Folder | Contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file, top `jbd_top` |
| tb/ | the self-checking testbench and the overwrite models of the SRAM macros |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated test cases (program, stream and page images) |
| constraints/ | SDC for the func, shift and bist modes |
| flow/ | ORFS configuration and hooks: floorplan, macros, pins, power grid, scan, clock tree |
| scripts/ | the project's own checks: floorplan targets, Vt mix, four-state reset simulation, scan shift |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the runs table, run records and the layout picture |

## Own checks

`signoff` is the sign-off. The scripts under scripts/ cover what it does not
measure: the floorplan and scan targets (`check_floorplan.tcl`), the SLVT
share (`check_vt_mix.tcl`), a four-state simulation in Icarus in which no
control output is unknown after reset (`xprop_sim.sh`), and a scan shift
simulation through every chain (`scan_shift_sim.sh`). The block is flat, so
flat timing across a hierarchy does not apply.

## Open items

signoff/pending lists each miss with its figure. In short:

- Placed timing misses by 596 ps in func and 446 ps in bist (r05). The worst
  paths are the context banks' enables and addresses, which depend on the
  decision pipeline's freeze, and the page-port valids, which are masked by
  the high-fanout synchronized reset after their flops.
- Clock tree, routing, GDS, IR drop, DRC, LVS and the whole sign-off run have
  not been run.
- The cell count is more than twice the 50,000 estimate (logbook-jbd specification, Cells).
- The 16,000-cycle line limit holds for the measured content but not for
  content built to keep one context bank pair busy (logbook-jbd specification, Stall
  bound).
- Text-region speed falls with page-memory latency, to 0.58 segments a cycle
  at 20 cycles of read latency (logbook-jbd specification, Text-region rate).
- CI takes about 45 minutes, against an aim of 20, most of it in synthesis
  (9 minutes) and global placement (15 minutes) of the flat design.
- Two mutants survive, and neither can change an output: a stuck write
  enable on line buffer 2 (the strip cache's tag lookups read the old word,
  and the entry is rewritten in the next cycle) and the reset value of the
  integer decoder's prefix counter (loaded before every use).
- Coverage is not yet part of CI.
