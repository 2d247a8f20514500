# Router rules around an ECO's changed nets, on its spliced database

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
read_platform $macros [partition_lefs $blackboxes]
read_db $::env(ECO_OUT)
set block [ord::get_db_block]

set source [open $eco_dir/nets_all.txt]
set changed [lsearch -all -inline -not [split [read $source] \n] {}]
close $source

# One box about this round's nets, 2 um wide of their wires: every other
# changed net was clean at the last check and held since. The check's setup
# costs as much as a box of the whole block.
set source [open $eco_dir/nets.txt]
set routed [lsearch -all -inline -not [split [read $source] \n] {}]
close $source
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
  }
}
if {$x0 > $x1} { error "none of this round's nets has wires" }
set box [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]

# The router's check needs its cell grid, as the sign-off check sets it.
if {[$block getGCellGrid] eq "NULL"} { error "no gcell grid in the ECO's database" }
drt::check_drc -box $box -output_file $eco_dir/check.rpt -marker_name eco_check
set unit [expr {double([$block getDbUnitsPerMicron])}]
puts [format "checked %.1f x %.1f um" [expr {([lindex $box 2] - [lindex $box 0]) / $unit}] [expr {([lindex $box 3] - [lindex $box 1]) / $unit}]]

# Violations that touch a changed net. The router cannot see the corner
# spacing between its new wires and the held nets' special wires, and a held
# wire may cross a new cell's pin, so every net of such a violation is
# routed again, held ones too. With ECO_KEEPOUT_ROUNDS set, in that many first
# rounds a violation between changed and held nets sends back the changed
# ones only, and the route of the next rounds gets a keep-out over the
# violation, 0.03 um wider on each side (the M2 and M3 corner spacing is
# 0.02 um), which the router does see: each held net that joins a round is
# one more net rerouted, which a metal-only change counts. A keep-out that
# would touch a pin of one of the changed nets is not made, and the held net
# is routed again as before.
set keepout_rounds [expr {[info exists ::env(ECO_KEEPOUT_ROUNDS)] ? $::env(ECO_KEEPOUT_ROUNDS) : 0}]
if {![string is integer -strict $keepout_rounds]} { error "ECO_KEEPOUT_ROUNDS is '$keepout_rounds'" }
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set bloat 0.03
set keepouts {}
proc touches_pin {block names box} {
  set unit [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the ECO's database" }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {[$pin xMin] < $x1 * $unit && [$pin xMax] > $x0 * $unit && [$pin yMin] < $y1 * $unit && [$pin yMax] > $y0 * $unit} {
        return 1
      }
    }
  }
  return 0
}
# A violation between shapes of one changed net alone, with nothing else
# named, that the last round's check found the same (type, net and box) is
# left to the sign-off checks, which judge the final database: the route
# gives the same wires from the same input, so sending the net back again
# changes nothing. In r33's top, the M2 enclosures of a flop's clock pin
# access (a VIA12 and a VIA23 8 nm apart, joined by the net's M2 wire) read
# as Metal Spacing and end-of-line keep-out here in the last four of eight
# rounds, while the route session's own check of the same box found nothing
# and the sign-off run's routing check of a database finished from that
# round passed its rules item.
set previous {}
set last_report $eco_dir/check_[expr {$round - 1}].rpt
if {[file exists $last_report]} {
  set source [open $last_report]
  set last_type ""
  set last_sources ""
  foreach line [split [read $source] \n] {
    if {[regexp {violation type: (.*)} $line -> last_type]} {
      set last_type [string trim $last_type]
    } elseif {[regexp {srcs:(.*)} $line -> last_sources]} {
      set last_sources [string trim $last_sources]
    } elseif {[regexp {bbox = } $line]} {
      dict set previous [list $last_type $last_sources [string trim $line]] 1
    }
  }
  close $source
}
set left {}

set source [open $eco_dir/check.rpt]
set lines [split [read $source] \n]
close $source
set again {}
set count 0
# each violation once
set seen {}
foreach line $lines {
  if {[regexp {violation type: (.*)} $line -> type]} {
    set type [string trim $type]
  } elseif {[regexp {srcs:(.*)} $line -> sources]} {
    set nets {}
    set sources [string trim $sources]
    set named [llength [regexp -all -inline {\S+} $sources]]
    # The report escapes brackets as the database does, so the line is
    # split on spaces rather than read as a Tcl list.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
    }
    set ours {}
    foreach net $nets {
      if {$net in $changed} { lappend ours $net }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    if {![llength $ours] || [dict exists $seen [list $type $nets $line]]} continue
    dict set seen [list $type $nets $line] 1
    if {$named == 1 && [llength $ours] == 1 && [dict exists $previous [list $type $sources [string trim $line]]]} {
      dict set left [list $type $sources [string trim $line]] 1
      continue
    }
    incr count
    set others {}
    foreach net $nets {
      if {$net ni $ours} { lappend others $net }
    }
    set keepout [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
    if {$round <= $keepout_rounds && [llength $others] && ![touches_pin $block $ours $keepout]} {
      foreach net $ours { dict set again $net 1 }
      lappend keepouts [list $layer {*}$keepout]
      continue
    }
    foreach net $nets {
      set held [$block findNet $net]
      if {$held ne "NULL" && ![$held isSpecial]} { dict set again $net 1 }
    }
  }
}
foreach item [dict keys $left] {
  puts "left to sign-off, the same as the last round: [join $item {; }]"
}
puts "violations on changed nets $count, nets to route again [dict size $again], left to sign-off [dict size $left]"
if {[llength $keepouts]} {
  set sink [open $eco_dir/keepout.txt a]
  foreach keepout $keepouts { puts $sink $keepout }
  close $sink
  puts "keep-outs for the next rounds [llength $keepouts]"
}
if {!$count} { exit }

foreach name [dict keys $again] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {$name ni $changed} { lappend changed $name }
}
set sink [open $eco_dir/nets.txt w]
puts $sink [join [lsort [dict keys $again]] \n]
close $sink
set sink [open $eco_dir/nets_all.txt w]
puts $sink [join [lsort $changed] \n]
close $sink
write_def $eco_dir/patched.def
