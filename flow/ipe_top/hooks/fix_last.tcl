# Last violations of the top after its fix's whole route, on the routed and
# extracted wires, with a route of the changed nets only
#
# The fix repairs on the wires of the route before it, and its whole route
# then moves the clock's wires too: r29's first finish read hold -7.7 ps at
# FF on one endpoint (u_time.time_high[1] into
# u_distributor.bank_ent_time[33]) where the fix's estimate had +10 ps. The
# few nets that this pass changes converge in the route of changed nets only,
# which leaves every other wire as it is.

foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/start.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_stage fix_last_start

# Without estimate_parasitics the repairs keep the extracted wires of every
# net that they leave alone.
set_parasitics_model
repair_design

# The resizer times the nets that it repairs by the wire model, and it found
# nothing on net2513 in r35: a BUFx12f with 89 loads in a 15 um box, whose far
# pins the fix's whole route took to 322.8 ps of slew at FF, and the last
# setup pass to 335.3 ps, against the Liberty limit of 320 ps. A buffer-driven
# net whose input pins come within the slew guard of the limit on the
# extracted wires gets a twin of its buffer on the same input, placed among
# the half of its loads farther from the buffer, which it takes.
set slew_limit 320.0
set slew_guard 20.0
set unit [$block getDbUnitsPerMicron]
set high_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "fix_last: no slew at [get_full_name $pin]" }
  if {$slew <= $slew_limit - $slew_guard} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set name [$net getName]
  if {![dict exists $high_nets $name] || [dict get $high_nets $name] < $slew} { dict set high_nets $name $slew }
}
set split 0
dict for {name slew} $high_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    puts [format "net %s at %.1f ps: no cell drives it alone, left" $name $slew]
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![regexp {^BUF} [$master getName]] || [$buffer isDoNotTouch] || [string match spare* [$buffer getName]]} {
    puts [format "net %s at %.1f ps: driver %s (%s) is no buffer, left" $name $slew [$buffer getName] [$master getName]]
    continue
  }
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} { error "fix_last: buffer [$buffer getName] has no input net" }
  lassign [$buffer getLocation] bx by
  if {[llength [lsearch -all -inline [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] CLK]]} {
    puts [format "net %s at %.1f ps: a clock net, left" $name $slew]
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [expr {abs($lx - $bx) + abs($ly - $by)}] $iterm $lx $ly]
  }
  if {[llength $loads] < 2} {
    puts [format "net %s at %.1f ps: one load, left" $name $slew]
    continue
  }
  set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set twin_name [$buffer getName]_twin
  set twin_net_name ${name}_twin
  if {[$block findInst $twin_name] ne "NULL" || [$block findNet $twin_net_name] ne "NULL"} {
    error "fix_last: $twin_name or $twin_net_name exists already"
  }
  set twin [odb::dbInst_create $block $master $twin_name]
  set twin_net [odb::dbNet_create $block $twin_net_name]
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  set sx 0
  set sy 0
  foreach load $far {
    lassign $load distance iterm lx ly
    $iterm disconnect
    $iterm connect $twin_net
    incr sx $lx
    incr sy $ly
  }
  $twin setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $twin setPlacementStatus PLACED
  incr split
  puts [format "net %s at %.1f ps: %d of its %d loads move to %s (%s) at %.1f %.1f um" $name $slew \
    [llength $far] [llength $loads] $twin_name [$master getName] \
    [expr {$sx / [llength $far] / double($unit)}] [expr {$sy / [llength $far] / double($unit)}]]
}
puts "nets split for slew $split"

unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 2 -max_buffer_percent 1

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
report_stage fix_last_end
