include = "signoff/jbd.limits.toml"
design = "design.json"
patience = 4

# The final stage's database; an earlier one (-D stage=3_place) serves while
# working on the structure checks.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/jbd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jbd/base/$stage.odb"
gds = "build/flow/results/asap7/jbd/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/jbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jbd_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jbd_bist.sdc"]

# macro models with overwrite semantics
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before placement and the chains stitched after global placement"

# Ports that the specification's limits leave out. The interrupts are timed as
# the register port, scan ports get 4.0 ns of the 10 ns shift period, and the
# clocks, resets and test controls are driven as every other input.
[[timing.port]]
name = "irq_*"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# shift mode keeps the functional port budgets
[[timing.port]]
name = "pm_*"
modes = ["shift"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cs_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_reg"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, released through the reset synchronizers"


[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge", "u_csr.irq_done_level", "u_csr.irq_error_level"]
reason = "register-port request and acknowledge levels of the four-phase handshake, and the interrupt levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_write", "u_reg_bridge.request_addr", "u_reg_bridge.request_wdata"]
reason = "held from the request's rise until its acknowledge, and taken while the synchronized request is high and the acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_rdata"]
reason = "loaded only by the answer that raises the acknowledge, and not again until the request has dropped (a core reset leaves the answer and the acknowledge alone, and a write applied again after it loads nothing), and taken when the synchronized acknowledge rises"

# hand-off views
# make handoff writes them from the final database, and the committed copies
# in views/ must equal the ones it has just built.
[[rebuilt]]
committed = "views/jbd_top.lef"
built = "build/handoff/jbd_top.lef"

[[rebuilt]]
committed = "views/jbd_top_SS.lib"
built = "build/handoff/jbd_top_SS.lib"

[[rebuilt]]
committed = "views/jbd_top_TT.lib"
built = "build/handoff/jbd_top_TT.lib"

[[rebuilt]]
committed = "views/jbd_top_FF.lib"
built = "build/handoff/jbd_top_FF.lib"
