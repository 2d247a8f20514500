# ipe_top, tree stage, before the tree.
#
# The top's clock is laid out by hand down to the groups of its registers,
# and the tree builder only builds each group's own tree. In r26 and in the
# first trials of this stage the stock tree ran long wires through the
# channels between the banks, whose mouths the merge's buses fill, and the
# global route sent them round: wires of 126 to 164 um between pins took 300
# to 450 um, and the registers' arrivals spread from 450 to 840 ps at SS.
#
# A buffer beside the clock port (the root) drives a spine for each group of
# the top's registers (the channel between the bank columns, the east strip,
# and the rest), along the north strip and down the group's channel or strip,
# a buffer at most partition_clock_hop um apart. Clock gates stand beside
# their registers. The partitions' clock pins leave the net here and get
# spines of their own after the tree (cts_after_tree).

set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $macro_clock_buffer]
set port [$block findBTerm $clock_name]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $unit}]

proc place_buffer {name input x y} {
  global block master unit
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# buffers from (x, y) to each stop in turn, at most a hop apart
proc spine {name input x y stops} {
  global partition_clock_hop
  set net $input
  set index 0
  foreach stop $stops {
    lassign $stop stop_x stop_y
    set length [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $partition_clock_hop)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      incr index
      set net [place_buffer ${name}_$index $net [expr {$x + ($stop_x - $x) * $fraction}] [expr {$y + ($stop_y - $y) * $fraction}]]
    }
    set x $stop_x
    set y $stop_y
  }
  return $net
}

# partition pins off the net
set partition_clock_pins {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blackboxes} continue
  set iterm [$inst findITerm $clock_name]
  $iterm disconnect
  lappend partition_clock_pins $inst $iterm
  if {[[$inst getBBox] getDY] < 0.9 * [$core dy]} { lappend banks [$inst getBBox] }
}
puts "partition clock pins taken off the tree [expr {[llength $partition_clock_pins] / 2}]"

# the north strip, between the banks' north edges and the core's, and the
# bank columns (the decoder stands over the core's whole height)
set north [expr {[tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]] / double($unit)}]
set strip_y [expr {($north + [$core yMax] / double($unit)) / 2.0}]
set column_edges [lsort -real -unique [lmap box $banks {expr {[$box xMin] / double($unit)}}]]
set west_column_east [expr {[tcl::mathfunc::min {*}[lmap box $banks {
  expr {[$box xMin] / double($unit) == [lindex $column_edges 0] ? [$box xMax] / double($unit) : 1e9}}]]}]
set east_column_west [lindex $column_edges end]
set east_column_east [expr {[tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]] / double($unit)}]

# clock gates beside their registers
set root_net [$port getNet]
set moved 0
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] eq $gate} continue
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach x $xs y $ys {
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best} { set best $distance; set at [list $x $y] }
  }
  $gate setLocation {*}$at
  incr moved
}
puts "clock gates moved beside their registers $moved"

# the top's sinks by group
set groups {}
foreach iterm [$root_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {$x / double($unit)}]
  set y [expr {$y / double($unit)}]
  if {$x > $west_column_east && $x < $east_column_west} {
    set group channel
  } elseif {$x > $east_column_east} {
    set group east
  } else {
    set group rest
  }
  dict lappend groups $group [list $iterm $x $y]
}

# root and group spines
set root [place_buffer ${clock_name}_spine_root $root_net $port_x $strip_y]
set taps {}
dict for {group sinks} $groups {
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  switch $group {
    channel { set stops [list [list [expr {($west_column_east + $east_column_west) / 2.0}] $strip_y] [list [expr {($west_column_east + $east_column_west) / 2.0}] $centre_y]] }
    east { set stops [list [list $centre_x $strip_y] [list $centre_x $centre_y]] }
    rest { set stops [list [list $centre_x $strip_y]] }
  }
  set tap [spine ${clock_name}_regs_$group $root $port_x $strip_y $stops]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap
  }
  lappend taps [$tap getName]
  puts [format "register group %s: %d sinks from (%.1f, %.1f) um on %s" $group [llength $sinks] $centre_x $centre_y [$tap getName]]
}

# The tree builder builds below the taps and the clock gates only, and the
# other clocks as before.
set tree_nets $taps
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
  }
}
foreach clock [all_clocks] {
  set other [$block findBTerm [get_name $clock]]
  if {$other ne "NULL" && [get_name $clock] ne $clock_name} { lappend tree_nets [[$other getNet] getName] }
}
lappend clock_tree_args -clk_nets $tree_nets
