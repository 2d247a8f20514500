# ipe_decoder settings

set block_name ipe_decoder
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [list $rtl_dir/common/ipe_pkg.sv $rtl_dir/common/ipe_ram_256x64.sv \
  {*}[lsort [glob $rtl_dir/decoder/*.sv]]]
set macros {fakeram_256x64}
set blackboxes {}

# synthesis
set clock_period 1066.7
set clock_gate_min_width 8

# floorplan
set target_utilization 54.0
set aspect_ratio [expr {172.0 / 55.0}]
set placement_growth 1.0
set min_layer M2
set max_layer M6

# placement
set scan_chains {core_clk {0 1 2 3 4}}
set place_density 0.64

# spares
# The decoder grows by about 1.4 times from here to the end, as the bank does.
set spare_fraction 0.034
set spare_clusters {}
