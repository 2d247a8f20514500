# The top's last clock pass on its routed database: the input of each clock
# repeater that the fix gave a register, moved up its branch so that the
# register arrives near the mean, with a route of the changed nets only
#
# The fix puts a repeater halfway along a register's clock wire where the
# wire is long (flow/ipe_top/hooks/fix_edits.tcl). In r36 the repeater took
# u_reset.decoder_rst_n's clock-pin slew from 171.2 ps to 61.3 ps at SS, but
# its delay and the two halves of the wire took the register from +20.7 ps
# to +57.5 ps from the mean arrival at SS (+37.5 ps at FF), against the
# specification's 30 ps for port registers and the sign-off bar of 53.3 ps.
# The branch above the repeater's net is a chain of one-load delay buffers
# that stand together (port_leaf_delay*, 20 to 27 ps each at SS), so moving
# the repeater's input from the chain's end to an earlier net of it keeps
# the repeater's wire as it is and takes off the delay of the buffers
# between the two nets. The register's arrival is estimated as its arrival
# now less the difference of the two drivers' output arrivals, and the net
# whose estimate lies nearest the mean at the worse of SS and FF is taken.
# The earlier net's driver takes the repeater's wire as one more load, which
# delays the rest of the chain a little, so a net is taken only if its
# estimate is within the port target at both corners. Hold is repaired
# after the move, as in the last hold pass.

foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/start.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_stage clock_last_start

set port_clock_target 25.0
set chain_depth 8
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name]
set sums {slow 0.0 fast 0.0}
set arrival {}
dict for {pin corners} $latencies {
  if {![dict exists $corners slow] || ![dict exists $corners fast]} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict set arrival [[$iterm getInst] getName] [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  dict set sums slow [expr {[dict get $sums slow] + [dict get $corners slow] * 1e12}]
  dict set sums fast [expr {[dict get $sums fast] + [dict get $corners fast] * 1e12}]
}
set count [dict size $arrival]
if {!$count} { error "clock pass: no register arrivals" }
set mean_slow [expr {[dict get $sums slow] / $count}]
set mean_fast [expr {[dict get $sums fast] / $count}]
puts [format "registers %d, mean arrival slow %.1f ps, fast %.1f ps" $count $mean_slow $mean_fast]

# a driver's output arrival at both corners, in ps
sta::worst_slack_cmd max
proc output_arrival {iterm} {
  global clock_name
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} { error "clock pass: no timing pin for [[$iterm getInst] getName]" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock_name slow] || ![dict exists $times $clock_name fast]} {
    error "clock pass: no clock arrival at [[$iterm getInst] getName]"
  }
  return [list [expr {[dict get $times $clock_name slow] * 1e12}] [expr {[dict get $times $clock_name fast] * 1e12}]]
}

set repeaters 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match clock_pin_repeater_* [$inst getName]]} continue
  incr repeaters
  set out [[$inst findITerm Y] getNet]
  set registers {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal] && [dict exists $arrival [[$iterm getInst] getName]]} { lappend registers [[$iterm getInst] getName] }
  }
  if {[llength $registers] != 1} { error "clock pass: repeater [$inst getName] drives [llength $registers] registers" }
  set name [lindex $registers 0]
  lassign [dict get $arrival $name] slow fast
  set off_slow [expr {$slow - $mean_slow}]
  set off_fast [expr {$fast - $mean_fast}]
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} { error "clock pass: repeater [$inst getName] has no driver" }
  lassign [output_arrival $driver] base_slow base_fast
  set best {}
  set best_score [expr {max(abs($off_slow), abs($off_fast))}]
  set net $input
  for {set depth 0} {$depth < $chain_depth} {incr depth} {
    set upper_driver [$net getFirstOutput]
    if {$upper_driver eq "NULL"} break
    set buffer [$upper_driver getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set candidate_driver [$net getFirstOutput]
    if {$candidate_driver eq "NULL"} break
    lassign [output_arrival $candidate_driver] net_slow net_fast
    set est_slow [expr {$off_slow - ($base_slow - $net_slow)}]
    set est_fast [expr {$off_fast - ($base_fast - $net_fast)}]
    set score [expr {max(abs($est_slow), abs($est_fast))}]
    puts [format "  %s: %s, driver %s, register estimated at %+.1f / %+.1f ps" [$inst getName] [$net getName] \
      [[$candidate_driver getInst] getName] $est_slow $est_fast]
    if {$score <= $port_clock_target && $score < $best_score} {
      set best_score $score
      set best [list $net $est_slow $est_fast]
    }
  }
  if {![llength $best]} {
    puts [format "repeater %s of %s at %+.1f / %+.1f ps: no net of its branch brings it nearer within %.0f ps" \
      [$inst getName] $name $off_slow $off_fast $port_clock_target]
    continue
  }
  lassign $best net est_slow est_fast
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect $net
  incr moved
  puts [format "repeater %s of %s at %+.1f / %+.1f ps moves from %s to %s, estimated %+.1f / %+.1f ps" \
    [$inst getName] $name $off_slow $off_fast [$input getName] [$net getName] $est_slow $est_fast]
}
puts "clock repeaters $repeaters, moved $moved"

# Without estimate_parasitics the repairs keep the extracted wires of every
# net that they leave alone.
set_parasitics_model

# A clock gate whose enable misses setup at SS takes buffers ahead of its
# clock pin, one at a time, until the enable has gate_setup_guard ps (10 ps,
# against the few ps by which the route moves the estimate), as long
# as the setup paths from the gate's own registers keep that guard too. A
# gate's clock pin stands at the top of its tree, so it takes its clock about
# a tree's depth before the registers that launch its enable. In r38 clock
# gate _14151_ took its clock at 345.7 ps at SS and its enable came from
# u_register_port.access_addr[11], clocked at 601.1 ps, and missed setup by
# 29.3 ps after the fix's route; the read-data registers behind the gate
# took their clock at 590.5 ps and the paths into them had 9.7 ps.
# Delaying the gate delays its registers as much: setup into them gains,
# hold into them loses, and the hold repair below makes that up.
set gate_setup_guard 10.0
set gate_delay_limit 4
set gate_delay_cell BUFx2_ASAP7_75t_L
proc worst_setup {pins} {
  set worst 1e9
  foreach path [find_timing_paths {*}$pins -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
set gates {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm eq "" || $iterm eq "NULL"} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
    dict set gates [[$iterm getInst] getName] 1
  }
}
set gate_buffers 0
foreach name [dict keys $gates] {
  set gate [$block findInst $name]
  set enable [get_pins $name/ENA]
  set launches [gated_clock_pins $gate]
  if {![llength $launches]} { error "clock pass: clock gate $name drives no register" }
  lassign [$gate getLocation] gx gy
  set unit [$block getDbUnitsPerMicron]
  set enable_slack [worst_setup [list -to $enable]]
  set launch_slack [worst_setup [list -from $launches]]
  for {set index 1} {$index <= $gate_delay_limit} {incr index} {
    set slack [worst_setup [list -to $enable]]
    if {$slack >= $gate_setup_guard} break
    set buffer_name ${name}_clock_delay_$index
    insert_buffer -buffer_cell $gate_delay_cell -load_pins [get_pins $name/CLK] \
      -location [list [expr {$gx / double($unit)}] [expr {$gy / double($unit)}]] \
      -buffer_name $buffer_name -net_name $buffer_name
    set from_now [worst_setup [list -from $launches]]
    if {$from_now < $gate_setup_guard && $from_now < $launch_slack} {
      remove_buffers $buffer_name
      puts [format "clock gate %s: a buffer more leaves %.1f ps from its registers, undone" $name $from_now]
      break
    }
    incr gate_buffers
  }
  puts [format "clock gate %s: enable %.1f ps, now %.1f ps at SS; paths from its %d registers %.1f ps, now %.1f ps" \
    $name $enable_slack [worst_setup [list -to $enable]] [llength $launches] $launch_slack [worst_setup [list -from $launches]]]
}
puts "clock gates delayed [dict size $gates], buffers $gate_buffers"

unset_dont_use $hold_cells

# This last hold repair times the decoder's view with an early derate of 0.80
# in place of the constraints' 0.87, which was matched on r30's paths. In r36
# the decoder's lookup head outputs read up to 7.7 ps better on the view than
# in flat timing (u_decoder/u_lookup.head[19] into
# u_distributor.bank_ent_qty[16]: +3.9 ps here, -3.8 ps flat at FF), more than
# the 5 ps margin, so flat timing missed hold. The derate is put back before
# the closing report.
set decoder_view [get_lib_cells */ipe_decoder]
if {![llength $decoder_view]} { error "clock pass: no timing view of ipe_decoder" }
set_timing_derate -early 0.80 -cell_delay $decoder_view
repair_timing -hold -hold_margin 5 -setup_margin 2 -max_buffer_percent 1
set_timing_derate -early 0.87 -cell_delay $decoder_view

# Only new and resized cells take places: every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  if {[lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_clock_tree clock_last_end
report_stage clock_last_end
