# ipe_bank settings

set block_name ipe_bank
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [list $rtl_dir/common/ipe_pkg.sv $rtl_dir/common/ipe_ram_128x64.sv \
  $rtl_dir/common/ipe_regfile_128x64.sv {*}[lsort [glob $rtl_dir/bank/*.sv]]]
set macros {fakeregfile_128x64 fakeram7_128x64}
set blackboxes {}

# synthesis
set clock_period 1066.7
set clock_gate_min_width 8

# floorplan
set target_utilization 52.0
set aspect_ratio [expr {80.0 / 130.0}]
# Placement with the spares grew the synthesised cell area by 1.01 (r13), so
# the core is sized for that to meet 52% after placement.
set placement_growth 1.01
# The outline is fixed at the size that the sizing above gave (r13), which
# the specification records and the decoder's and top's floorplans follow.
set outline {136.728 95.040}
# M5 supply pairs over the logic between the macro columns, which are
# dense over the columns themselves (floorplan)
set logic_m5_pitch 5.76
set min_layer M2
set max_layer M6

# placement
set scan_chains {core_clk {0 1 2 3 4 5 6}}
set place_density 0.62

# routing. The router's ninth pass, on stubborn tiles, ran for 40 minutes
# and grew to 31 GB without clearing the last 30 to 36 violations, M3 signal
# wires against the M2 to M5 supply vias west of the update column (r13, r17),
# so the route ends after the eighth pass and its violations are listed.
set route_iterations 8

# spares
# The bank grows by about 1.4 times from here through repair, the clock tree
# and hold buffers, so 3.4% of its cells at insertion stays above 2% at the end.
set spare_fraction 0.034

# One cluster a lane, on the quantity fields of its two source records and
# its publish flop. Its gates are LVT, because a change there lands on timed paths.
set spare_clusters {
  lane {^g_lane\[([0-9]+)\]\.u_lane\.(?:partner_(?:record|updated)\[(?:4[0-9]|5[0-9]|6[0-3])\]|result_publish)} {
    NOR5xp2_ASAP7_75t_L 10
    NOR4xp25_ASAP7_75t_L 4
    NAND5xp2_ASAP7_75t_L 4
    NAND4xp25_ASAP7_75t_L 4
    NAND2xp5_ASAP7_75t_L 4
    NOR2xp33_ASAP7_75t_L 4
    INVx1_ASAP7_75t_L 4
    AOI21xp5_ASAP7_75t_L 1
    AOI22xp5_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 2
    SDFHx1_ASAP7_75t_L 2
  }
}
