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

# Scan is stitched in the layout: the flow rewires scan_in and scan_out and drives every SE and
# every clock gate's SE from scan_en, none of which the RTL or the synthesised netlist has.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are stitched onto the partitions' chains, and chain 8 between its ports, after global placement"

[[mode]]
name = "func"
sdc = ["constraints/sf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_top.shift.sdc"]

[[macro]]
name = "sf_bank"
lef = "build/sf_bank/abstract/sf_bank.lef"
gds = "build/sf_bank/results/asap7/sf_bank/eco/6_final.gds"
lib = { slow = "build/sf_bank/abstract/sf_bank_slow.lib", typical = "build/sf_bank/abstract/sf_bank_typical.lib", fast = "build/sf_bank/abstract/sf_bank_fast.lib" }

# scan ports take the mesh ports' budgets in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
