# Hurunui-IPE bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_128x64 = 2.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Outline: the bank's outline at the specification's 52% utilization of the frozen RTL's placed area (136.73 x 95.04 um at 52.5%), with one percent for the placement grid.
[[goal]]
figure = "die_area_um2"
max = 13120
