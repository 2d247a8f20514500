# Setup on the top's routed and extracted wires after its last hold pass,
# with a route of the changed nets only
#
# r31's top met setup at SS by 0.2 ps in its sign-off run and missed it by
# 6.2 ps in flat timing, on the paths from the res_ready port into the
# result registers. Flat timing counts the port budgets from the mean clock
# arrival at every register of the engine, the partitions' too, and the
# top's own run from the top's registers, so the two references stand a few
# picoseconds apart. The port's path carries three hold buffers (about
# 117 ps at SS) while its hold at FF has 22.8 ps to spare, and its NAND2x1
# after a 66-load buffer takes 83 ps. This pass repairs setup with a margin
# that covers the difference of the references, and then hold again as the
# last pass did, so that no hold repair is undone.

foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/start.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_stage setup_last_start

# Faster twins (SLVT) on the data paths of endpoints within the guard at SS,
# as the timing ECO stage chooses them, since a swap moves no wire; a swap
# that leaves less than 5 ps of hold at FF through its cell is undone. The
# resizer's own setup moves crashed in this session (the global router's
# callback on a swapped cell, and its buffer removal), so the swaps are made
# here before any repair runs.
set setup_guard 12.0
set hold_guard 5.0
proc data_path {end} {
  set start [get_full_name [get_property $end startpoint]]
  set pins {}
  foreach pin [[$end path] pins] {
    if {[get_full_name $pin] eq $start} break
    lappend pins $pin
  }
  return $pins
}
proc pin_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { return NULL }
  return [$iterm getInst]
}
proc swappable {inst} {
  if {[string match spare* [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
set db [ord::get_db]
set skipped {^(SDF|DFF|ICG|DHL|DLL|HB|TIE|TAP|FILL|BUF.*clk)}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAP|FILL|DECAP)} $master]} continue
  incr logic_cells
  if {[string match *_SL $master]} { incr slvt_cells }
}
set slvt_limit [expr {int(0.25 * $logic_cells)}]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_guard -corner slow]
  if {![llength $ends]} break
  set paths [lmap end $ends {data_path $end}]
  set chosen {}
  foreach pins $paths {
    foreach pin $pins {
      if {$slvt_cells >= $slvt_limit} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [pin_instance $pin]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || ![swappable $inst]} continue
      set master [[$inst getMaster] getName]
      if {[regexp $skipped $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swapped [$inst getName] $master
      lappend chosen [list $inst $pin $master]
      incr slvt_cells
    }
  }
  if {![llength $chosen]} break
  set undone 0
  foreach choice $chosen {
    lassign $choice inst pin master
    set hold [find_timing_paths -path_delay min -through $pin -corner fast]
    if {[llength $hold] && [sta::time_sta_ui [[lindex $hold 0] slack]] < $hold_guard} {
      $inst swapMaster [$db findMaster $master]
      incr undone
      incr slvt_cells -1
    }
  }
  puts [format "setup round %d: %d endpoints under %.0f ps, %d swaps, %d undone for hold" \
    $round [llength $ends] $setup_guard [llength $chosen] $undone]
}
report_stage setup_last_swaps

# Hold again, as the last pass repairs it. Without estimate_parasitics the
# repairs keep the extracted wires of every net that they leave alone.
set_parasitics_model
repair_design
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
report_stage setup_last_end
