# Global routing stage: routes, repair on their parasitics

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/4_cts.odb
set_dont_use $dont_use_cells
# at_mean_arrival picks the register nearest the mean clock arrival when the
# SDC is read, and the port budgets count from that register's arrival. Read
# before any parasitics, it picked by ideal wires: r25's timing ECO read the
# top at +10.7 ps, while the same database with the SDC read after its SPEF
# read -53.9 ps on res_ready's paths (-58.7 ps with the slow corner alone, as
# the sign-off run read). So the SDC is read after the parasitics.
set_parasitics_model
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The first detailed route of the bank spent 25 minutes a pass with 46% of M2
# and 51% of M3 in use against 15 to 25% above. Less room on M2 and M3 sends
# the longer wires up and leaves the lower layers to the pins.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$max_layer 0.15

# At the top the router failed with GRT-0183 (heap underflow) on a clock
# net with the tree's double-spacing rule, so the top's clock nets route with
# the default rule.
if {[llength $blackboxes]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
}

# A partition's clock pin is as narrow as its signal pins. The tree's wider
# rule on the port's own net left the wire's end over the pin, where the
# partition's view made it an obstruction and the top's router found no
# access to the pin (DRT-0073, r14), so that net routes with the default rule.
if {![llength $blackboxes]} {
  foreach clock [all_clocks] {
    set port [[ord::get_db_block] findBTerm [get_name $clock]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      [$port getNet] setNonDefaultRule NULL
    }
  }
}

# The top's strips meet the bank columns at their corners, where a handful of
# gcells stay over capacity by a track or two. The top's route goes on with
# them, and the report lists each one for the detailed router.
set congestion_args [expr {[llength $blackboxes] ? "-allow_congestion" : ""}]

# global route
source_hooks grt_before_route
global_route {*}$congestion_args -congestion_iterations 30 -congestion_report_file $out/reports/5_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_grt_pre_repair
report_clock_tree 5_grt_pre_repair

# Where a level sets round_repair_design (the top), the SDC's case analysis
# holds scan_en at 0 and repair_design left its nets alone: a clock gate's
# scan enable 140 um from its branch read 0.634 ns of slew at sign-off
# (r25), which checks the pin in func mode all the same. On r25's
# global-route database (placement estimate) repair_design with scan_en held
# left that net at 351 ps, and with scan_en free buffered it and left no slew
# or capacitance miss. There the repair and the count of misses run with
# scan_en free.
proc with_scan_en_free {script} {
  set port {}
  if {[info exists ::round_repair_design] && $::round_repair_design} { set port [get_ports -quiet scan_en] }
  if {[llength $port]} { unset_case_analysis $port }
  set result [uplevel 1 $script]
  if {[llength $port]} { set_case_analysis 0 $port }
  return $result
}
# Where a level sets repair_max_wire_length (um), no repaired net keeps a
# longer wire: the top's setup miss of r26 ended on a 72.9-fF wire of 365 ps
# (1.09 ns of slew) that the rounds had left.
proc repair_design_here {} {
  set args {-slew_margin 20 -cap_margin 10}
  if {[info exists ::repair_max_wire_length]} { lappend args -max_wire_length $::repair_max_wire_length }
  with_scan_en_free { repair_design {*}$args }
}

# Repair on the routed estimate, then route again from scratch. The
# incremental router crashed (signal 11 in endIncremental) on the bank after
# setup and hold repair.
# The bank's 31 and the decoder's 3 slew misses after extraction (r19, r22)
# were long nets that met the limit on this estimate with a 10% margin.
repair_design_here
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
global_route {*}$congestion_args -congestion_iterations 30 -congestion_report_file $out/reports/5_grt.congestion_repaired.rpt -verbose
estimate_parasitics -global_routing

# Routing again from scratch moves the clock wires, and with them the leaves'
# arrivals: the bank's hold went from +15 ps after repair to -29.6 ps at FF
# after this route (r22), and stayed there after the detailed route. So
# setup and hold are repaired again on the new routes and the design routed
# once more, up to two rounds, until both are met at both corners.
proc worst_ps {min_max} {
  return [expr {min([slack_ps slow worst $min_max], [slack_ps fast worst $min_max])}]
}
# Where a level sets round_repair_design, each round repairs slew and
# capacitance again as well: at the top the new routes left long nets behind
# the rounds' buffers, up to 0.97 ns of slew after extraction (r24). The
# partitions met their limits without it (r23).
proc electrical_violations {} {
  if {![info exists ::round_repair_design] || !$::round_repair_design} { return 0 }
  return [with_scan_en_free { expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} }]
}
# A level may set grt_rounds for more or fewer rounds.
if {![info exists grt_rounds]} { set grt_rounds 2 }
for {set round 1} {$round <= $grt_rounds} {incr round} {
  set setup [worst_ps max]
  set hold [worst_ps min]
  set electrical [electrical_violations]
  puts [format "round %d: setup wns %.1f ps, hold wns %.1f ps, %d slew or capacitance violations" $round $setup $hold $electrical]
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} { break }
  if {[info exists round_repair_design] && $round_repair_design} {
    repair_design_here
  }
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  detailed_placement
  check_placement -verbose
  global_connect
  global_route {*}$congestion_args -congestion_iterations 30 -congestion_report_file $out/reports/5_grt.congestion_round$round.rpt -verbose
  estimate_parasitics -global_routing
}
puts [format "after the rounds: setup wns %.1f ps, hold wns %.1f ps, %d slew or capacitance violations" [worst_ps max] [worst_ps min] [electrical_violations]]

source_hooks grt_after_rounds
write_db $out/5_1_grt.odb
report_stage 5_grt
report_clock_tree 5_grt
