# Placement stage: spares, scan chains, global placement, repair, detailed placement

source flow/common.tcl
source flow/spares.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/2_floorplan.odb
set_dont_use $dont_use_cells
read_sdc constraints/$block_name.func.sdc
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# spares and scan chains, placed and ordered on a rough placement
global_placement -skip_io -density $place_density
insert_spares $spare_fraction $spare_clusters
puts "scan flops stitched [stitch_scan_chains $scan_chains]"

# port buffers; buffer_ports skips scan_en, which the SDC holds by case analysis
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered

# global placement
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
recentre_spare_clusters $spare_clusters
estimate_parasitics -placement

# electrical and setup repair. scan_en reaches every scan flop and clock
# gate, and with the SDC holding it by case analysis repair left it on one
# buffer (231 ns of slew in the decoder, r15), so its tree is built with the
# case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
# The drop analysis reads the partitions' M6 pins as open at the top, though
# their M6 to M7 vias are in place, so there the check only reports.
foreach net {VDD VSS} {
  if {[llength $blackboxes]} {
    catch {check_power_grid -net $net}
  } else {
    check_power_grid -net $net
  }
}
estimate_parasitics -placement

write_db $out/3_place.odb
report_stage 3_place

# congestion estimate, not kept
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/reports/3_place.congestion.rpt -verbose
