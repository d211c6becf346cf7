include = "signoff/jasper_rop.limits.toml"
design = "designs/jasper_rop.json"
patience = 4

[files]
synth = "build/jasper_rop/synth/1_synth.v"
odb = "build/jasper_rop/6_final.odb"
gds = "build/jasper_rop/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "rop_slice"
lef = "build/rop_slice/views/rop_slice.lef"
gds = "build/rop_slice/6_final.gds"
lib = { slow = "build/rop_slice/views/rop_slice_ss.lib", typical = "build/rop_slice/views/rop_slice_tt.lib", fast = "build/rop_slice/views/rop_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/jasper_rop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jasper_rop.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The four-state reset check must see a control register that loses its reset
[[fault]]
patch = "tests/faults/lost_write_valid_reset.patch"
command = "tests/reset/run.sh"
says = "RESET XCHECK FAIL"
