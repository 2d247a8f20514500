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
set placement_growth 0.97
set min_layer M2
set max_layer M6

# placement
set scan_chains {core_clk {0 1 2 3 4 5 6}}
set place_density 0.62
