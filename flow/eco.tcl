# Timing ECO on the routed database: setup misses mended by Vt swaps
#
# An LVT or RVT cell on a failing path is swapped for its SLVT twin, which has
# the same layout apart from the implant, so no wire moves. The first session
# extracts the routed wires and chooses the swaps; the second applies them to
# the routed database, because extraction drops the router's patches from the
# database that it reads.

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set_thread_count $::env(THREADS)
set out build/$block_name
set swap_file $out/eco_swaps.txt
set hold_guard 5.0

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# apply the chosen swaps
if {[info exists ::env(ECO_APPLY)]} {
  set source [open $swap_file]
  set count 0
  foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    $inst swapMaster [$db findMaster $master]
    incr count
  }
  close $source
  puts "eco swaps applied $count"

  # Hold misses on the extracted wires get hold buffers. Only the new cells
  # move, and only the nets that they cut are routed again.
  set_dont_use $dont_use_cells
  set ::clock_tree_built 1
  read_sdc constraints/$block_name.func.sdc
  set_propagated_clock [all_clocks]
  set_parasitics_model
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  foreach corner {slow fast} {
    read_spef -corner $corner $out/5_route.spef
  }
  report_stage 5_2_eco_swapped
  if {[slack_ps fast worst min] < $hold_guard} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    global_route -start_incremental
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_guard -max_buffer_percent 2
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    # Connecting a pin drops its net's wire, so the nets that the buffers cut
    # are open already. Any wire left on them is dropped too.
    set added 0
    set open_nets 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      incr added
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr open_nets
      }
    }
    puts "eco hold buffers $added, nets to route again $open_nets"
    if {$added} {
      global_route -end_incremental
      detailed_route -output_drc $out/reports/5_2_eco.drc.rpt -droute_end_iter 40 -verbose 1
    }
  }
  write_db $out/5_2_eco.odb
  exit
}

set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route.spef
}
report_stage 5_route

# Endpoints within the setup guard are mended, and a swap that leaves less
# than the hold guard at FF through its cell is undone.
set setup_guard 5.0
set skipped {^(SDF|DFF|ICG|DHL|DLL|HB|TIE|TAP|FILL|BUF.*clk)}
set swaps {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_guard -corner slow]
  if {![llength $ends]} break
  set chosen {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[regexp {/(CLK|clk|rclk|wclk)$} $name]} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      if {[string match spare* [$inst getName]] || [string match clkbuf* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp $skipped $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swaps [$inst getName] [list $master ${stem}SL]
      lappend chosen [list $inst $pin]
    }
  }
  if {![llength $chosen]} break
  set undone 0
  foreach choice $chosen {
    lassign $choice inst pin
    set hold [find_timing_paths -path_delay min -through $pin -corner fast]
    if {[llength $hold] && [sta::time_sta_ui [[lindex $hold 0] slack]] < $hold_guard} {
      $inst swapMaster [$db findMaster [lindex [dict get $swaps [$inst getName]] 0]]
      dict set swaps [$inst getName] {}
      incr undone
    }
  }
  puts [format "eco round %d: %d endpoints under %.0f ps, %d swaps, %d undone for hold" \
    $round [llength $ends] $setup_guard [llength $chosen] $undone]
}

set file [open $swap_file w]
dict for {name change} $swaps {
  if {[llength $change]} { puts $file [list $name [lindex $change 1]] }
}
close $file
report_stage 5_2_eco
