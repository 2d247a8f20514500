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
# routed again, held ones too.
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
    incr count
    foreach net $nets {
      set held [$block findNet $net]
      if {$held ne "NULL" && ![$held isSpecial]} { dict set again $net 1 }
    }
  }
}
puts "violations on changed nets $count, nets to route again [dict size $again]"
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
