# logbook-jbd sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis, at the corner of the targets (SS, 0.63 V)
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# crossings between clk_reg and clk_core
[timing]
max_delay_ns = 1.111

# functional and BIST clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.120, 0.120]

# scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.120, 0.120]

# page-memory port, north edge
[[timing.port]]
name = "pm_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# code-stream input, west edge
[[timing.port]]
name = "cs_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, south edge
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# full-width generic line, from the workload run
[[goal]]
figure = "bench_line_cycles"
max = 16000

# memory BIST over all 24 macros, from the BIST run
[[goal]]
figure = "bench_bist_cycles"
max = 45000

# outline fixed at RTL freeze: 311.478 x 372.974 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 116100
max = 116250
