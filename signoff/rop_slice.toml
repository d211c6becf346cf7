include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice.common.toml"]
design = "designs/rop_slice.json"
patience = 4

# The slice's build folder: signoff run ... -D slice=FOLDER
[vars]
slice = "build/rop_slice"

[files]
synth = "$slice/1_synth.v"
odb = "$slice/6_final.odb"
gds = "$slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]
