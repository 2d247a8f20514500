include = "signoff/ipe_top.limits.toml"
design = "designs/ipe_top_revb.json"

[files]
synth = "build/ipe_top_revb/1_synth.v"
odb = "build/ipe_top_revb/6_final.odb"
gds = "build/ipe_top_revb/6_final.gds"

# Revision B is a metal-only change of revision A's final layout.
[frozen]
start = "build/ipe_top/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the spare cells take the change in their wiring from M1 up, and nothing below M1 moves"

[[mode]]
name = "func"
sdc = ["constraints/ipe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "ipe_decoder"
lef = "build/ipe_decoder/ipe_decoder.lef"
gds = "build/ipe_decoder/6_final.gds"
lib = { slow = "build/ipe_decoder/ipe_decoder_slow.lib", fast = "build/ipe_decoder/ipe_decoder_fast.lib", typical = "build/ipe_decoder/ipe_decoder_typical.lib" }

[[macro]]
name = "ipe_bank"
lef = "build/ipe_bank_revb/ipe_bank.lef"
gds = "build/ipe_bank_revb/6_final.gds"
lib = { slow = "build/ipe_bank_revb/ipe_bank_slow.lib", fast = "build/ipe_bank_revb/ipe_bank_fast.lib", typical = "build/ipe_bank_revb/ipe_bank_typical.lib" }

# Scan flops, chains and the clock gates' test enable come in after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops at the floorplan, stitches the chains by location and ties the clock gates' SE to scan_en"

[[allow]]
what = "constant_output"
names = ["res_data[179]", "res_data[180]", "res_data[181]", "res_data[182]", "res_data[183]", "res_data[184]", "res_data[185]", "res_data[186]", "res_data[187]", "res_data[188]", "res_data[189]", "res_data[190]", "res_data[191]"]
reason = "bits 191 to 179 of a result word are zero (interface specification, results)"

# Register-port crossing and resets (specification, register-port crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_cross", "u_register_port.ack_cross"]
reason = "four-phase request and acknowledge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_wdata", "u_register_port.held_addr"]
reason = "held by the reg side while its request is high, and sampled by the core side on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "held by the core side while its acknowledge is high, and loaded by the reg side on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously into the two-flop reset synchronisers of core_clk and of the reg_clk side's engine reset, and released through them; every other flop takes the synchronisers' outputs as a synchronous reset, the reg_ack gate flop samples the asserted reset at the next reg_clk edge (the one after if the reset falls inside its setup time, a reg_clk cycle given to resolve before reg_ack is read), so reg_ack falls at a reg_clk edge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "asserted asynchronously into the two-flop reset synchroniser of reg_clk and released through it; every other flop takes its output as a synchronous reset, the reg_ack gate flop samples the asserted reset at the next reg_clk edge (the one after if the reset falls inside its setup time), so reg_ack falls at a reg_clk edge"

# Revision B's own targets: spare cells and wiring only (specification,
# spares and revision B)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change reconnects 32 nets (28, and two repeaters on its long wires
# with their input and tie nets). The route check may send back one held
# neighbour for each, so at most twice that many are rerouted.
[[goal]]
figure = "nets_rerouted"
max = 64
