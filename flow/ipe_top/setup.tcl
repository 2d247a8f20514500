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

# spares
# Port buffers, the tree and hold buffers grow the top by up to 1.8 times
# from here to the end, so 4.5% of its cells at insertion stays above 2%.
set spare_fraction 0.045

# Smaller grid clusters than in the partitions give the long channels more of
# them. They hold no flop, because a lone flop in a channel took a clock branch
# of its own with 190 ps of slew. The top's spare flops are in the named clusters.
set spare_grid_mix {
  NAND2xp5_ASAP7_75t_R 1
  NOR2xp33_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 1
  AOI21xp5_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
}

# clusters beside the status and result registers, LVT as in the bank
set spare_clusters {
  status {^u_registers\.(?:stall_seen|status_write)} {
    NAND2xp5_ASAP7_75t_L 3
    NOR2xp33_ASAP7_75t_L 3
    INVx1_ASAP7_75t_L 2
    AOI21xp5_ASAP7_75t_L 2
    AOI22xp5_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 2
  }
  result {^u_result_merge\.result_valid} {
    NAND2xp5_ASAP7_75t_L 2
    NOR2xp33_ASAP7_75t_L 2
    INVx1_ASAP7_75t_L 2
    AOI21xp5_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1
  }
}
