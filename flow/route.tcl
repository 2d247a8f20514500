# Detailed routing stage

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/5_1_grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

if {![info exists route_iterations]} { set route_iterations 40 }
detailed_route -output_drc $out/reports/5_route.drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/reports/5_route.antenna.rpt
write_db $out/5_route.odb
