# logbook-jbd

logbook-jbd is the JBIG2 page decoder of a continuous-feed printer controller.
Firmware parses the segment headers and loads the Huffman tables through the
register port; the block decodes generic, refinement, symbol-dictionary and
text-region data from a 64-bit code stream and composes the result into the
page bitmap in DRAM through a 128-bit page-memory port. It is one flat ASAP7
block at 900 MHz with 24 SRAM macros. The SoC carries four instances, one per
colorant plane.

![Placed layout](runs/images/jbd_placed.png)

The picture is the detailed placement of run r03 (context banks in the south
band, auxiliary banks in the centre, line buffers and symbol store in the
north under the page port).

**The block is not signed off.** It has been carried through detailed
placement only; clock tree, routing, GDS and the whole sign-off run have not
been done, and placed timing misses its target by a wide margin.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Function | every supported segment decodes as T.88 | 10 of 10 bench runs pass | `make bench`, r04 |
| Line cycles | at most 16,000 per 14,400-pixel line | 14,428 (workload); not guaranteed for adversarial content, see doc/plan.rst, Stall bound | bench workload, r04 |
| Memory BIST | March C- on 24 macros within 45,000 cycles, flags readable | 20,490 cycles, all 24 pass | bench bist, r04 |
| Coverage | 90% of lines and branches | lines 96.0%, branches 94.5% | `make coverage`, r04 |
| Mutants | 26 of 30 and 14 of 20 caught | passes, 4 survivors (r04) | `make mutants`, r04 |
| Cells | about 50,000 | 114,041 at synthesis (SEGMENT_WIDTH 64) | r01 |
| Core clock | 900 MHz at SS with OCV, 33 ps setup uncertainty | placed WNS about -1.2 ns (func, SS, before CTS) | r03 |
| Register clock | 250 MHz, asynchronous | met at placement | r03 |
| Outline | aspect 1.0 to 1.3 at 53% starting utilization | 306.5 x 367.0 um die, aspect 1.2, 53.5% | r03 |
| Pin sides | page port north, code stream west, register port and interrupts south | as planned | `scripts/check_floorplan.tcl`, r03 |
| Vt mix | SLVT at most 32% of cells | 11.4% at global placement | `scripts/check_vt_mix.tcl`, r03 |
| Scan | 12 chains balanced within 2% | 1,167 to 1,168 flops, shift simulation passes on the placed netlist | `scripts/scan_shift_sim.sh`, r03 |
| Layers and power | signals M1 to M7, power on M8 and M9, IR drop within 2% | grid built on M8/M9; IR drop not yet run | r03 |
| Modes | func, shift, bist signed off at SS and FF | not run | |

The figures come from commit `HEAD` of this repository as recorded in
runs/runs.rst. The run records under runs/ give the tool lines behind them.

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

- Placed timing: WNS about -1.2 ns at SS after detailed placement, with the
  worst paths from the code-stream byte feed through the arithmetic decoder's
  stall into the context store. RTL pipelining of these paths is in progress.
- Clock tree, routing, GDS, IR drop, DRC, LVS and the whole sign-off run have
  not been run.
- The cell count is more than twice the 50,000 estimate (doc/plan.rst, Cells).
- The 16,000-cycle line limit holds for the measured content but not for
  content built to keep one context bank pair busy (doc/plan.rst, Stall
  bound).
- Text-region speed falls with page-memory latency (0.58 segments a cycle at
  20 cycles of read latency; doc/plan.rst, Text-region rate).
- CI takes about an hour, against an aim of 20 minutes, most of it in
  synthesis and global placement of the flat design.
