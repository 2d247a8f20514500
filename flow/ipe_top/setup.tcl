# ipe_top settings

set block_name ipe_top
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [list $rtl_dir/common/ipe_pkg.sv {*}[lsort [glob $rtl_dir/common/ipe_\[rs\]*.sv]] \
  {*}[lsort [glob $rtl_dir/decoder/*.sv]] {*}[lsort [glob $rtl_dir/bank/*.sv]] \
  {*}[lsort [glob $rtl_dir/top/*.sv]]]
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}
set blackboxes {ipe_decoder ipe_bank}

# synthesis
set clock_period 1066.7
set clock_gate_min_width 8

# floorplan
set min_layer M2
set max_layer M7

# placement
set scan_chains {core_clk {0 2} reg_clk {1}}
set place_density 0.50
