include = "signoff/sbr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sbr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sbr/base/6_final.odb"
gds = "build/flow/results/asap7/sbr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
