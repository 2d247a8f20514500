# The top's last pass on its routed database: faster twins for setup
#
# r31's top met setup at SS by 0.2 ps in its sign-off run and missed it by
# 6.2 ps in flat timing, on the paths from the res_ready port into the result
# registers. Flat timing counts the port budgets from the mean clock arrival
# at every register of the engine, the partitions' too, and the top's run
# from the top's registers, so the two references stand a few picoseconds
# apart. The port's paths carry three hold buffers while their hold at FF has
# 22.8 ps to spare.
#
# As in the timing ECO stage (flow/eco.tcl), cells on the paths within the
# guard at SS take their SLVT twins, which have the same layout, so no wire
# moves and nothing is routed again; a swap that leaves less than the hold
# guard at FF through its cell is undone. The first session extracts the
# routed wires and chooses the swaps, and the second applies them to the
# routed database, because extraction drops the router's patches from the
# database that it reads. A swap also adds input capacitance on the
# nets that feed the cell: r35's ten SLVT swaps among the loads of net2513
# took their far pins from 322.8 ps to 335.3 ps of slew at FF, against the
# Liberty limit of 320 ps. A swap after which a pin of a net into the cell
# comes within the slew guard of that limit is undone as well. The resizer's own setup repair crashed on this
# database (the global router's callback on a resized cell, and its buffer
# removal), and a route of the changed nets did not converge on a net that
# the swaps had no need to move.

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set_thread_count $::env(THREADS)
set out build/$block_name
set swap_file $out/setup_swaps.txt
set setup_guard 12.0
set hold_guard 5.0
set slew_limit 320.0
set slew_guard 20.0

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/5_2_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# apply the chosen swaps
if {[info exists ::env(SETUP_APPLY)]} {
  set source [open $swap_file]
  set count 0
  foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "setup pass: no instance $name" }
    $inst swapMaster [$db findMaster $master]
    incr count
  }
  close $source
  puts "setup swaps applied $count"
  write_db $out/5_3_setup.odb
  exit
}

# The SDC is read after the parasitics, so that the port budgets count from
# the register that the extracted wires put nearest the mean arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_2_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
report_stage 5_2_eco

# A path's pins from its endpoint back to its startpoint, without the clock
# tree that the path lists ahead of the startpoint.
proc data_path {end} {
  set start [get_full_name [get_property $end startpoint]]
  set pins {}
  foreach pin [[$end path] pins] {
    if {[get_full_name $pin] eq $start} break
    lappend pins $pin
  }
  return $pins
}

# the database instance of a timing pin, NULL for a port
proc pin_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { return NULL }
  return [$iterm getInst]
}

# the worst slew, in ps, at the input pins of the nets that feed a cell's inputs
proc input_net_slew {pin} {
  set worst 0.0
  foreach input [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $input direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load direction] ne "input"} continue
      set slew [get_property $load slew_max]
      if {![string is double -strict $slew]} { error "setup pass: no slew at [get_full_name $load]" }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# clock buffers, spares and dont_touch cells keep their cells
proc swappable {inst} {
  if {[string match spare* [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# SLVT stays under 25% of the cells, against the specification's 28%.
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
set swaps {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_guard -corner slow]
  if {![llength $ends]} break
  # A swap rebuilds the timing graph under the paths found, so their pins are
  # read before any swap.
  set paths [lmap end $ends {data_path $end}]
  set chosen {}
  foreach pins $paths {
    foreach pin $pins {
      if {$slvt_cells >= $slvt_limit} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [pin_instance $pin]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]] || ![swappable $inst]} continue
      set master [[$inst getMaster] getName]
      if {[regexp $skipped $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swaps [$inst getName] [list $master ${stem}SL]
      lappend chosen [list $inst $pin]
      incr slvt_cells
    }
  }
  if {![llength $chosen]} break
  set undone 0
  set undone_slew 0
  foreach choice $chosen {
    lassign $choice inst pin
    set hold [find_timing_paths -path_delay min -through $pin -corner fast]
    set hold_short [expr {[llength $hold] && [sta::time_sta_ui [[lindex $hold 0] slack]] < $hold_guard}]
    set slew_high [expr {!$hold_short && [input_net_slew $pin] > $slew_limit - $slew_guard}]
    if {$slew_high} { incr undone_slew }
    if {$hold_short || $slew_high} {
      $inst swapMaster [$db findMaster [lindex [dict get $swaps [$inst getName]] 0]]
      dict set swaps [$inst getName] {}
      incr undone
      incr slvt_cells -1
    }
  }
  puts [format "setup round %d: %d endpoints under %.0f ps, %d swaps, %d undone for hold or slew (%d for slew)" \
    $round [llength $ends] $setup_guard [llength $chosen] $undone $undone_slew]
}

set file [open $swap_file w]
dict for {name change} $swaps {
  if {[llength $change]} { puts $file [list $name [lindex $change 1]] }
}
close $file
report_stage 5_3_setup
