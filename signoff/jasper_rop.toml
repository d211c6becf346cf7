include = ["signoff/jasper_rop.limits.toml", "signoff/jasper_rop.common.toml"]
design = "designs/jasper_rop.json"
patience = 4

# The routed slice that the top was built on: signoff run ... -D slice=FOLDER
[vars]
slice = "build/rop_slice"

[files]
synth = "build/jasper_rop/synth/1_synth.v"
odb = "build/jasper_rop/6_final.odb"
gds = "build/jasper_rop/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jasper_rop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jasper_rop.shift.sdc"]
