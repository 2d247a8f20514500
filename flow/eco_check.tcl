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

# each changed net's wires, 2 um about
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
  }
  if {$x0 > $x1} continue
  lappend boxes [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
}

# The router's check needs its cell grid, as the sign-off check sets it.
if {[$block getGCellGrid] eq "NULL"} { error "no gcell grid in the ECO's database" }
set report [open $eco_dir/check.rpt w]
set index 0
foreach box $boxes {
  drt::check_drc -box $box -output_file $eco_dir/check_$index.rpt -marker_name eco_check_$index
  puts $report [read [set file [open $eco_dir/check_$index.rpt]]][close $file]
  file delete $eco_dir/check_$index.rpt
  incr index
}
close $report
puts "checked $index boxes"

# Violations that touch a changed net. The router cannot see the corner
# spacing between its new wires and the held nets' special wires, so a net
# with such a violation is routed again with a keep-out over it. For any
# other violation (a short where a held wire crosses a new cell's pin, say)
# the held net is routed again too.
set source [open $eco_dir/check.rpt]
set lines [split [read $source] \n]
close $source
set again {}
set keepouts {}
set count 0
foreach line $lines {
  if {[regexp {violation type: (.*)} $line -> type]} {
    set type [string trim $type]
  } elseif {[regexp {srcs:(.*)} $line -> sources]} {
    set nets {}
    foreach source $sources {
      if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
    }
    set ours {}
    foreach net $nets {
      if {$net in $changed} { lappend ours $net }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    if {![llength $ours]} continue
    incr count
    if {$type eq "Corner Spacing"} {
      foreach net $ours { dict set again $net 1 }
      lappend keepouts [list $layer $x0 $y0 $x1 $y1]
    } else {
      foreach net $nets {
        set held [$block findNet $net]
        if {$held ne "NULL" && ![$held isSpecial]} { dict set again $net 1 }
      }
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
set sink [open $eco_dir/keepouts.txt a]
foreach keepout $keepouts { puts $sink $keepout }
close $sink
write_def $eco_dir/patched.def
