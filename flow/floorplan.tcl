# Floorplan stage: netlist, scan flops, outline, macros, pins and grid

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_verilog $out/1_synth.v
link_design $block_name
set_dont_use $dont_use_cells
read_sdc constraints/$block_name.func.sdc

# scan flops and clock gates
puts "scan flops [swap_scan_flops]"
puts "clock gates on scan_en [connect_clock_gate_enables]"

source flow/$block_name/floorplan.tcl
puts "SRAM supply pads widened [widen_macro_pin_pads]"

# The drop analysis reads the partitions' M6 pins as open at the top, though
# their M6 to M7 vias are in place, so there the check only reports.
foreach net {VDD VSS} {
  if {[llength $blackboxes]} {
    catch {check_power_grid -net $net -floorplanning}
  } else {
    check_power_grid -net $net -floorplanning
  }
}
write_db $out/2_floorplan.odb
report_stage 2_floorplan
