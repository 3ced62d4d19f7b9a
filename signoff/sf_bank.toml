include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/results/asap7/sf_bank/base/1_synth.v"
odb = "build/sf_bank/results/asap7/sf_bank/base/6_final.odb"
gds = "build/sf_bank/results/asap7/sf_bank/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank.shift.sdc"]
