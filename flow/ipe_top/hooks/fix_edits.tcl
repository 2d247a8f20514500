# Last repairs of the top on its routed and extracted wires

# The SDC follows the parasitics, as in the timing ECO, so that the port
# budgets count from the arrivals that the wires give.
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/start.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_stage fix_start
report_clock_tree fix_start

# registers at ports
set port_registers {}
set inputs [get_ports [lsearch -all -inline -not -regexp [port_names *] "^($clock_name|scan_en)\$"]]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {![$end is_top_level_port]} { dict set port_registers [[[sta::sta_to_db_pin $end] getInst] getName] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} { dict set port_registers [[[sta::sta_to_db_pin $start] getInst] getName] 1 }
}

# clock arrivals of every register, and of each leaf net's registers
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name]
set sums {slow 0.0 fast 0.0}
set leaves {}
dict for {pin corners} $latencies {
  if {![dict exists $corners slow] || ![dict exists $corners fast]} continue
  set slow [expr {[dict get $corners slow] * 1e12}]
  set fast [expr {[dict get $corners fast] * 1e12}]
  set iterm [sta::sta_to_db_pin $pin]
  dict set arrival [[$iterm getInst] getName] [list $slow $fast]
  dict set clock_pins [[$iterm getInst] getName] $pin
  dict set sums slow [expr {[dict get $sums slow] + $slow}]
  dict set sums fast [expr {[dict get $sums fast] + $fast}]
  set net [$iterm getNet]
  dict lappend leaves [$net getName] [list $slow $fast]
}
set count [dict size $arrival]
set mean_slow [expr {[dict get $sums slow] / $count}]
set mean_fast [expr {[dict get $sums fast] / $count}]
puts [format "registers %d, mean arrival slow %.1f ps, fast %.1f ps" $count $mean_slow $mean_fast]

# A port register that the tree left more than port_clock_target from the
# mean moves to the leaf within port_clock_reach whose registers arrive
# nearest the mean at both corners. The tree stage places port registers'
# leaves, but the detailed route moved two of them by 30 ps (r27).
set port_clock_target 25.0
set port_clock_reach 40.0
set unit [$block getDbUnitsPerMicron]
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A leaf may only take registers of its own gated clock: the gate or port
# that its tree starts from, through buffers and inverters of even count.
# r28's first fix moved result_count's registers onto leaves of clock gates,
# and the final netlist failed the bench.
proc gating_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [list [$inst getName] [expr {$inversions % 2}]] }
    if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# The leaves' registers give each leaf's arrival. A register may also hang on
# a net higher in its gate's tree: r28's fix found no leaf of clock gate
# _14224_ within 40 um nearer the mean than 70.7 ps for
# u_distributor.bank_ent_side, while the tree's first level beside it
# arrived 23 ps after the mean. A net higher up arrives as its driver's
# output does, plus the new wire. A net takes moved registers only up to
# the tree's cluster size: r28's fix put 29 on port_register_clock3267 and
# its clock pins reached 61.9 ps of slew at TT, against 60.
set leaf_load_limit 16
set candidates {}
dict for {net_name times} $leaves {
  set net_slow [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
  set net_fast [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]] / [llength $times]}]
  dict set candidates $net_name [list $net_slow $net_fast]
  set net [$block findNet $net_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set upper [$net getFirstOutput]
    if {$upper eq "NULL" || [dict exists $candidates [$net getName]]} break
    if {![regexp {^(BUF|HB)} [[[$upper getInst] getMaster] getName]]} break
    set pin [sta::find_pin [[$upper getInst] getName]/[[$upper getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock_name slow] || ![dict exists $times $clock_name fast]} break
    dict set candidates [$net getName] [list [expr {[dict get $times $clock_name slow] * 1e12}] \
      [expr {[dict get $times $clock_name fast] * 1e12}]]
  }
}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}
puts "candidate clock nets [dict size $candidates], of them leaves [dict size $leaves]"

set moved 0
foreach name [lsort [dict keys $port_registers]] {
  if {![dict exists $arrival $name]} continue
  lassign [dict get $arrival $name] slow fast
  if {abs($slow - $mean_slow) <= $port_clock_target && abs($fast - $mean_fast) <= $port_clock_target} continue
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set source [gating_source $old_net]
  if {![llength $source]} { error "no clock source found for $name" }
  lassign [inst_centre $inst] x y
  set best {}
  set best_score 1e9
  dict for {net_name times} $candidates {
    if {$net_name eq [$old_net getName]} continue
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [gating_source $net] ne $source} continue
    if {[net_loads $net] >= $leaf_load_limit} continue
    lassign [inst_centre [$driver getInst]] dx dy
    if {(abs($dx - $x) + abs($dy - $y)) / double($unit) > $port_clock_reach} continue
    lassign $times net_slow net_fast
    set score [expr {max(abs($net_slow - $mean_slow), abs($net_fast - $mean_fast))}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $net $net_slow $net_fast]
    }
  }
  if {![llength $best] || $best_score >= max(abs($slow - $mean_slow), abs($fast - $mean_fast))} {
    puts [format "port register %s at %+.1f / %+.1f ps: no nearer leaf" $name [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
    continue
  }
  lassign $best net net_slow net_fast
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
  puts [format "port register %s at %+.1f / %+.1f ps moves from %s to %s at %+.1f / %+.1f ps, now %d loads" $name \
    [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}] [$old_net getName] [$net getName] \
    [expr {$net_slow - $mean_slow}] [expr {$net_fast - $mean_fast}] [net_loads $net]]
}
puts "port registers moved $moved"

# Registers whose clock pin the tree left on a long wire. In r35 the tree
# hung u_reset.decoder_rst_n on a repeater's net (wire3371) with ten leaf
# buffers 129 um away, and its clock pin read 147.8 ps of slew at SS after
# the tree and 139.8 ps at TT in the sign-off run, against the
# specification's 60 ps at TT; every other clock pin of the top read under
# 40 ps at SS (r35's routed database). Such a register moves to a net of its
# own gated clock with room within port_clock_reach whose registers arrive
# within port_clock_target of the mean at both corners. Where there is none
# (r35's register had none: the leaves beside it are of clock gates), a
# repeater at the middle of the wire drives it: each half of the wire has a
# quarter of the whole wire's RC, so the clock pin's slew falls to that of a
# short wire, and the repeater's delay takes the place of the delay that
# the long wire had.
set clock_pin_slew_limit 45.0
set repeated 0
set rehung 0
set centred {}
set clock_leaf_reach 30.0
foreach name [lsort [dict keys $arrival]] {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set pin [dict get $clock_pins $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "fix: no slew at $name/CLK" }
  if {$slew <= $clock_pin_slew_limit} continue
  if {[dict exists $centred [[$clock_pin getNet] getName]]} continue
  lassign [dict get $arrival $name] slow fast
  set old_net [$clock_pin getNet]
  set source [gating_source $old_net]
  if {![llength $source]} { error "no clock source found for $name" }
  lassign [inst_centre $inst] x y
  set best {}
  set best_distance 1e18
  dict for {net_name times} $candidates {
    if {$net_name eq [$old_net getName]} continue
    lassign $times net_slow net_fast
    if {abs($net_slow - $mean_slow) > $port_clock_target || abs($net_fast - $mean_fast) > $port_clock_target} continue
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [gating_source $net] ne $source} continue
    if {[net_loads $net] >= $leaf_load_limit} continue
    lassign [inst_centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance / double($unit) > $port_clock_reach || $distance >= $best_distance} continue
    set best_distance $distance
    set best [list $net $net_slow $net_fast]
  }
  if {[llength $best]} {
    lassign $best net net_slow net_fast
    $clock_pin disconnect
    $clock_pin connect $net
    incr rehung
    puts [format "register %s at %.1f ps of clock-pin slew moves from %s to %s at %+.1f / %+.1f ps, %.1f um away" $name $slew \
      [$old_net getName] [$net getName] [expr {$net_slow - $mean_slow}] [expr {$net_fast - $mean_fast}] \
      [expr {$best_distance / double($unit)}]]
    continue
  }
  set driver [$old_net getFirstOutput]
  if {$driver eq "NULL"} { error "fix: clock net [$old_net getName] of $name has no driver" }
  lassign [inst_centre [$driver getInst]] dx dy
  # A net whose buffer stands at one end of its loads: its slew is the
  # wire's. In r37 wire3503, a BUFx16f at the south corner of its 15 access
  # registers of the register port (16 ps of slew at its output), gave 45
  # to 51 ps at the registers 35 to 51 um away; the fix hung three of them
  # on repeaters, their clock arrived 50 ps later than the net's other
  # registers, and their launches missed setup by 81.8 ps after the whole
  # route. Where the box of the net's loads reaches no farther than
  # clock_leaf_reach um from its centre, the buffer moves to that centre:
  # no stage is added, the long wire becomes its input's, and the leaf's
  # wires are at most that long. The net's other registers then stay as
  # they are, since the extracted wires that time them are the old ones.
  set driver_inst [$driver getInst]
  if {[regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} {
    set xs {}
    set ys {}
    foreach load [$old_net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [inst_centre [$load getInst]] lx ly
      lappend xs $lx
      lappend ys $ly
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set reach [expr {(($x1 - $x0) + ($y1 - $y0)) / 2.0 / $unit}]
    if {$reach <= $clock_leaf_reach} {
      set box [$driver_inst getBBox]
      set cx [expr {round(($x0 + $x1) / 2.0 - [$box getDX] / 2.0)}]
      set cy [expr {round(($y0 + $y1) / 2.0 - [$box getDY] / 2.0)}]
      $driver_inst setLocation $cx $cy
      $driver_inst setPlacementStatus PLACED
      dict set centred [$old_net getName] 1
      puts [format "register %s at %.1f ps of clock-pin slew, %+.1f / %+.1f ps from the mean: %s of %s moves from %.1f %.1f um to the centre of its %d loads, %.1f %.1f um, %.1f um from each corner of their box" \
        $name $slew [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}] [$driver_inst getName] [$old_net getName] \
        [expr {$dx / double($unit)}] [expr {$dy / double($unit)}] [llength $xs] \
        [expr {($x0 + $x1) / 2.0 / $unit}] [expr {($y0 + $y1) / 2.0 / $unit}] $reach]
      continue
    }
  }
  set repeater_name clock_pin_repeater_$repeated
  if {[$block findInst $repeater_name] ne "NULL" || [$block findNet $repeater_name] ne "NULL"} {
    error "fix: $repeater_name exists already"
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $repeater_name]
  set repeater_net [odb::dbNet_create $block $repeater_name]
  $repeater_net setSigType CLOCK
  [$repeater findITerm A] connect $old_net
  [$repeater findITerm Y] connect $repeater_net
  $clock_pin disconnect
  $clock_pin connect $repeater_net
  set mx [expr {($dx + $x) / 2}]
  set my [expr {($dy + $y) / 2}]
  $repeater setLocation $mx $my
  $repeater setPlacementStatus PLACED
  incr repeated
  puts [format "register %s at %.1f ps of clock-pin slew, %+.1f / %+.1f ps from the mean, no net of its clock within %.0f um: repeater %s at %.1f %.1f um, halfway along the %.1f um from %s" \
    $name $slew [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}] $port_clock_reach $repeater_name \
    [expr {$mx / double($unit)}] [expr {$my / double($unit)}] \
    [expr {(abs($dx - $x) + abs($dy - $y)) / double($unit)}] [[$driver getInst] getName]]
}
puts "registers moved for clock-pin slew $rehung, clock nets' buffers centred [dict size $centred], repeated $repeated"

# Buffers of the tree left with no load, a leaf's delay buffers too
set removed 0
set again 1
while {$again} {
  set again 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$buffer getMaster] getName]]} continue
    puts "buffer [$buffer getName] of [$net getName] left without loads is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "buffers removed $removed"

# slew, setup and hold
# Without estimate_parasitics the repairs keep the extracted wires of every
# net that they leave alone. The wire model only serves new nets' lengths.
set_parasitics_model
# The margins cover the whole route after the fix: r28's route gave
# _09567_'s wire 26.2 fF where the repair, at a 10% margin on the
# routed wires before it, had left it under 20.7 fF.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 2 -max_buffer_percent 2

# Only new, moved and resized cells take places: every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  if {[lrange [dict get $places $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
report_stage fix_end
