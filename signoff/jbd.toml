include = "signoff/jbd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/jbd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jbd/base/6_final.odb"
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
