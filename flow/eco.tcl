# Timing ECO on the routed database by Vt swaps
#
# A cell has the same layout in every Vt flavour, so a swap moves no wire.
# Setup misses take faster twins and hold misses slower ones. The first
# session extracts the routed wires and chooses the swaps, and the second
# applies them to the routed database, because extraction drops the router's
# patches from the database that it reads.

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
  write_db $out/5_2_eco.odb
  exit
}

# at_mean_arrival picks the register nearest the mean clock arrival when the
# SDC is read, and the port budgets count from that register's arrival. Read
# before any parasitics, it picked by ideal wires: r25's timing ECO read the
# top at +10.7 ps, while the same database with the SDC read after its SPEF
# read -53.9 ps on res_ready's paths (-58.7 ps with the slow corner alone, as
# the sign-off run read). So the SDC is read after the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
report_stage 5_route
report_clock_tree 5_route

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

# clock buffers and spares keep their cells
proc swappable {inst} {
  if {[string match spare* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Endpoints within the setup guard are mended, and a swap that leaves less
# than the hold guard at FF through its cell is undone. Misses beyond 50 ps
# are left to the design, and swaps stop where SLVT would pass 25% of the
# cells, against the specification's 28%.
set setup_guard 5.0
set setup_reach -50.0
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
    -slack_max $setup_guard -slack_min $setup_reach -corner slow]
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
  foreach choice $chosen {
    lassign $choice inst pin
    set hold [find_timing_paths -path_delay min -through $pin -corner fast]
    if {[llength $hold] && [sta::time_sta_ui [[lindex $hold 0] slack]] < $hold_guard} {
      $inst swapMaster [$db findMaster [lindex [dict get $swaps [$inst getName]] 0]]
      dict set swaps [$inst getName] {}
      incr undone
      incr slvt_cells -1
    }
  }
  puts [format "eco round %d: %d endpoints under %.0f ps, %d swaps, %d undone for hold" \
    $round [llength $ends] $setup_guard [llength $chosen] $undone]
}

# Hold misses at FF take slower twins (SLVT to LVT, LVT to RVT) on their data
# paths, the launching register included, where setup through the cell keeps
# twice the guard. Hold buffers added here had to be routed again, and the
# router then stopped on a pin of an untouched flop (DRT-1231).
set slower {SL L L R}
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_guard -corner fast]
  if {![llength $ends]} break
  set paths [lmap end $ends {lreverse [data_path $end]}]
  set chosen 0
  foreach pins $paths {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set inst [pin_instance $pin]
      if {$inst eq "NULL" || ![swappable $inst]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|TIE|DHL|DLL)} $master] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      set twin [$db findMaster $stem[dict get $slower $flavour]]
      if {$twin eq "NULL"} continue
      set setup [find_timing_paths -path_delay max -through $pin -corner slow]
      if {[llength $setup] && [sta::time_sta_ui [[lindex $setup 0] slack]] < 2 * $setup_guard} continue
      $inst swapMaster $twin
      set setup [find_timing_paths -path_delay max -through $pin -corner slow]
      if {[llength $setup] && [sta::time_sta_ui [[lindex $setup 0] slack]] < $setup_guard} {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      set original $master
      if {[dict exists $swaps [$inst getName]] && [llength [dict get $swaps [$inst getName]]]} {
        set original [lindex [dict get $swaps [$inst getName]] 0]
      }
      dict set swaps [$inst getName] [list $original [$twin getName]]
      incr chosen
      break
    }
  }
  puts [format "eco hold round %d: %d endpoints under %.0f ps, %d swaps" $round [llength $ends] $hold_guard $chosen]
  if {!$chosen} break
}

set file [open $swap_file w]
dict for {name change} $swaps {
  if {[llength $change]} { puts $file [list $name [lindex $change 1]] }
}
close $file
report_stage 5_2_eco
