# Clock tree stage, second session: port budgets on the tree, setup and hold
# repair. The tree and the chain reordering change the netlist under the
# timer, and repair_design crashed on such a database in the same session.

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/4_1_tree.odb
set_dont_use $dont_use_cells
set sdc constraints/$block_name.func.sdc
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Port budgets count from the mean arrival at the registers once the tree exists.
# at_mean_arrival picks the register nearest the mean clock arrival when the
# SDC is read, and the port budgets count from that register's arrival. Read
# before any parasitics, it picked by ideal wires: r25's timing ECO read the
# top at +10.7 ps, while the same database with the SDC read after its SPEF
# read -53.9 ps on res_ready's paths (-58.7 ps with the slow corner alone, as
# the sign-off run read). So the SDC is read after the parasitics.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A partition's clock tree, seen from the top, runs from its pin to its
# registers over the insertion range that its timing view gives. The top's
# tree builder left the partitions' pins 254 to 389 ps after the edge at SS,
# while the top's registers were at 659 ps on average, so bank 3's registers
# stood about 110 ps before the top's and its result words missed hold at
# the top's first stage by 185 ps (trial of the stage register). Each pin is
# brought, by buffers ahead of its own, to the top registers' mean less the
# middle of the view's range at SS; the buffers only add delay, so a pin that
# is already late keeps its arrival.
proc view_insertion_ps {name corner} {
  set file [open build/$name/${name}_$corner.lib]
  set text [read $file]
  close $file
  set range {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp {cell_rise[^v]*values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 200}]] -> value]} {
      error "no ${kind}_clock_tree_path rise value in the $corner view of $name"
    }
    lappend range $value
  }
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}
proc pin_arrival_ps {pin corner} {
  global clock_name
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock_name $corner] * 1e12}]
}
proc register_mean_ps {corner} {
  global clock_name
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name] {
    lappend values [dict get $corners $corner]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
}
if {[llength $blackboxes]} {
  set block [ord::get_db_block]
  set mean [register_mean_ps slow]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $blackboxes} continue
    set pin [get_pins [$inst getName]/$clock_name]
    set target [expr {$mean - [view_insertion_ps $name slow]}]
    # the buffer beside the pin (the tree stage's insert_buffer numbers its name)
    set driver [[[$inst findITerm $clock_name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match [$inst getName]_clock_buffer* [[$driver getInst] getName]]} {
      error "no clock buffer beside [$inst getName]"
    }
    set buffer [$driver getInst]
    lassign [$buffer getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    set before [pin_arrival_ps $pin slow]
    set added 0
    while {[pin_arrival_ps $pin slow] < $target - 10.0 && $added < 16} {
      incr added
      insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name [$inst getName]_clock_delay$added -net_name [$inst getName]_clock_delay
      estimate_parasitics -placement
    }
    puts [format "%s clock pin at SS %.1f ps, target %.1f ps, %d buffers added, now %.1f ps" \
      [$inst getName] $before $target $added [pin_arrival_ps $pin slow]]
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_tree 4_cts_pre_repair
source_hooks cts_before_repair

# setup and hold at both corners, hold with the delay cells freed
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source_hooks cts_after_repair
write_db $out/4_cts.odb
report_stage 4_cts
report_clock_tree 4_cts
