# Route of an ECO's changed nets only, in a session of its own

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)

read_platform $macros [partition_lefs $blackboxes]
read_def $eco_dir/patched.def

set source [open $eco_dir/nets.txt]
set changed {}
foreach name [split [string trim [read $source]] \n] {
  if {$name ne ""} { dict set changed $name 1 }
}
close $source

# The router rips up and reroutes every net it is given, the held ones too
# (a reroute of 21 nets in the routed bank redid all 33,000). So every other
# routed net becomes special here, with its wires as special wires, which
# both routers take as fixed metal. Only the changed nets are then routed.
set block [ord::get_db_block]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held with $shapes shapes, changed nets [dict size $changed]"

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in the patched design" }
  if {[$net getWire] ne "NULL"} { error "changed net $name still has its wires" }
}

# Keep-outs that the checks of earlier rounds left over violations with held
# nets (see the check step), as obstructions of this session only.
set keepouts {}
if {[file exists $eco_dir/keepout.txt]} {
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]
  set source [open $eco_dir/keepout.txt]
  foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 5} { error "keep-out list: unparsed line '$line'" }
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "keep-out list: no layer $name" }
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]]
  }
  close $source
}
puts "keep-outs [llength $keepouts]"

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -verbose
# What the router leaves after its first rounds, the check of the whole
# database takes up in the next ECO round.
detailed_route -output_drc $eco_dir/route.drc.rpt -droute_end_iter 12 -verbose 1

set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} { error "changed nets left unrouted: $unrouted" }
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
write_def $eco_dir/routed.def
