include = "signoff/sf_top.limits.toml"
design = "designs/sf_top.json"

[files]
synth = "build/sf_top/results/asap7/sf_top/base/1_synth.v"
odb = "build/sf_top/results/asap7/sf_top/base/6_final.odb"
gds = "build/sf_top/results/asap7/sf_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_top.shift.sdc"]
