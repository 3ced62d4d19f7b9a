include = "signoff/sf_top.limits.toml"
design = "designs/sf_top.json"
# the top reads eight partitions flat in some checks, so every tool gets three times its time
patience = 3

# the routed partition's abstract, or the placed one's for the early check of the placed top
# The final database is the sizing ECO's. The base, eco and resize variants are read only for the
# sign-off timing that feeds the next ECO.
[vars]
abstract = "final"
variant = "size"

[files]
synth = "build/sf_top/results/asap7/sf_top/base/1_synth.v"
odb = "build/sf_top/results/asap7/sf_top/$variant/6_final.odb"
gds = "build/sf_top/results/asap7/sf_top/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan is stitched in the layout: the flow rewires scan_in and scan_out and drives every SE and
# every clock gate's SE from scan_en, none of which the RTL or the synthesised netlist has.
# Each chain starts at the top's flops beside its scan_in port and enters its partition at scan_in[0],
# which the RTL drives from the port. Inside the partition that pin reaches only the scan input of its
# first chain flop, and the partition's own equivalence, with scan_en low, proves its registers blind to
# it, so the pin is held with scan_en.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are stitched onto the partitions' chains, and chain 8 between its ports, after global placement; each partition's scan_in[0] then takes the top's last flop of its chain, where the RTL gives it the scan_in port"

# fields that the interface fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["snp0_data[12]", "snp0_data[13]", "snp0_data[79]", "snp1_data[12]", "snp1_data[13]", "snp1_data[79]",
         "snp2_data[12]", "snp2_data[13]", "snp2_data[79]", "snp3_data[12]", "snp3_data[13]", "snp3_data[79]"]
reason = "a snoop flit's opcode is read or write, so its two upper bits are always 0, and bit 79 is reserved and sent as 0"

[[allow]]
what = "unread_input"
names = ["req0_data[70]", "req0_data[71]", "req0_data[72]", "req0_data[73]", "req0_data[74]",
         "req0_data[75]", "req0_data[76]", "req0_data[77]", "req0_data[78]", "req0_data[79]",
         "req1_data[70]", "req1_data[71]", "req1_data[72]", "req1_data[73]", "req1_data[74]",
         "req1_data[75]", "req1_data[76]", "req1_data[77]", "req1_data[78]", "req1_data[79]",
         "req2_data[70]", "req2_data[71]", "req2_data[72]", "req2_data[73]", "req2_data[74]",
         "req2_data[75]", "req2_data[76]", "req2_data[77]", "req2_data[78]", "req2_data[79]",
         "req3_data[70]", "req3_data[71]", "req3_data[72]", "req3_data[73]", "req3_data[74]",
         "req3_data[75]", "req3_data[76]", "req3_data[77]", "req3_data[78]", "req3_data[79]"]
reason = "bits 79 to 70 of a request flit are reserved and never read, as the interface specification states"

# crossings between clk_mesh, clk_ring and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.access_acknowledge", "u_ring_node.access_request"]
reason = "the register access's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_reset_control.u_ring_reset_sync.first_stage", "u_reset_control.u_ring_reset_sync.second_stage"]
reason = "asserted asynchronously and released through its two-flop synchronizer; scan_mode bypasses it in test"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mesh_n"]
to = ["u_reset_control.u_mesh_reset_sync.first_stage", "u_reset_control.u_mesh_reset_sync.second_stage"]
reason = "asserted asynchronously and released through its two-flop synchronizer; scan_mode bypasses it in test"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_control.mesh_reset_n", "u_reset_control.u_ring_reset_sync.second_stage"]
reason = "each domain sees the other's reset through a synchronized status bit, which answers a ring access with the error flag"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data"]
to = ["u_ring_node.response_data"]
reason = "the read data is held while the acknowledge is high and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_data", "u_ring_node.access_address"]
to = ["u_registers.write", "u_registers.data", "u_registers.address"]
reason = "the access fields are held while the request is high and taken on the synchronized request"

[[mode]]
name = "func"
sdc = ["constraints/sf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_top.shift.sdc"]

[[macro]]
name = "sf_bank"
lef = "build/sf_bank/abstract/$abstract/sf_bank.lef"
gds = "build/sf_bank/results/asap7/sf_bank/eco/6_final.gds"
lib = { slow = "build/sf_bank/abstract/$abstract/sf_bank_slow.lib", typical = "build/sf_bank/abstract/$abstract/sf_bank_typical.lib", fast = "build/sf_bank/abstract/$abstract/sf_bank_fast.lib" }

# scan ports take the mesh ports' budgets in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
