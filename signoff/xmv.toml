include = "signoff/xmv.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/xmv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xmv_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[files]
synth = "build/flow/results/synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"
