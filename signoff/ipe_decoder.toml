include = "signoff/ipe_decoder.limits.toml"
design = "designs/ipe_decoder.json"

[files]
synth = "build/ipe_decoder/1_synth.v"
odb = "build/ipe_decoder/6_final.odb"
gds = "build/ipe_decoder/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipe_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_decoder.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]


# The top's bench holds the banks too, so it needs their macros' models.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Port budgets, derived from the top floorplan in the specification

[[timing.port]]
name = ["chan*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.487]
output_ns = [0.0, 0.487]

[[timing.port]]
name = ["ent_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.767]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan flops, chains and the clock gates' test enable come in after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops at the floorplan, stitches the chains by location and ties the clock gates' SE to scan_en"

# The last beat of a packet carries at least one byte, so the low byte enable
# is always one and only bits 7 to 1 are kept.
[[allow]]
what = "unread_input"
names = ["chan0_tkeep[0]", "chan1_tkeep[0]", "chan2_tkeep[0]", "chan3_tkeep[0]"]
reason = "tkeep bit 0 is one on every beat (interface specification, channel beats), so the decoder reads only bits 7 to 1"
