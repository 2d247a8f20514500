include = "signoff/ipe_bank.limits.toml"
design = "designs/ipe_bank_revb.json"

[files]
synth = "build/ipe_bank_revb/1_synth.v"
odb = "build/ipe_bank_revb/6_final.odb"
gds = "build/ipe_bank_revb/6_final.gds"

# Revision B is a metal-only change of revision A's final layout.
[frozen]
start = "build/ipe_bank/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the spare cells take the change in their wiring from M1 up, and nothing below M1 moves"

[[mode]]
name = "func"
sdc = ["constraints/ipe_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]


# The top's bench holds the other partitions too, so it needs their macros' models.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Port budgets, derived from the top floorplan in the specification

[[timing.port]]
name = ["ent_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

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

# The change reconnects 41 nets. The route check may send back one held
# neighbour for each, so at most twice that many are rerouted.
[[goal]]
figure = "nets_rerouted"
max = 82
