# Hurunui-IPE decoder partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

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

# Outline: the decoder's outline at the specification's 54% utilization of the frozen RTL's placed area (63.94 x 208.98 um at 54.7%), with one percent for the placement grid.
[[goal]]
figure = "die_area_um2"
max = 13500
