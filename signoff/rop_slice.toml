include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"
patience = 4

[files]
synth = "build/rop_slice/1_synth.v"
odb = "build/rop_slice/6_final.odb"
gds = "build/rop_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Slice port budgets, derived from the top's in doc/flow.rst: every slice port
# is registered on both sides, so each side takes half of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
