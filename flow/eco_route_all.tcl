# Route of a whole level again after an ECO that may move its base layers

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)

read_platform $macros [partition_lefs $blackboxes]
read_db $eco_dir/patched.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$max_layer 0.15
source_hooks grt_before_route
set congestion_args [expr {[llength $blackboxes] ? "-allow_congestion" : ""}]
global_route {*}$congestion_args -congestion_iterations 30 -verbose

if {![info exists route_iterations]} { set route_iterations 40 }
detailed_route -output_drc $eco_dir/route.drc.rpt -droute_end_iter $route_iterations -verbose 1

# Nets that the route left without a wire go to the rounds of changed nets,
# which route them with every other net held: r33's top came out of this
# route with the input net of one hold buffer unrouted and no violation
# reported, an open that only the sign-off run's routing check found.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
puts "nets left unrouted [llength $unrouted]"
set sink [open $eco_dir/nets.txt w]
puts $sink [join [lsort $unrouted] \n]
close $sink
if {[llength $unrouted]} { write_def $eco_dir/patched.def }
write_db $::env(ECO_OUT)
