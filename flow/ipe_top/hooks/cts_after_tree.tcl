# ipe_top, tree stage, after the tree: a branch of its own for each
# partition's clock pin (taken off the net in cts_before_tree).
#
# In r26 the tree builder hung bank 3's pin on a leaf
# buffer in the channel between the east banks (312.2, 104.2 um), 126 um
# from the pin in a straight line; the global route took that wire round
# (476 ps at FF) and the pin moved from 232 to 699 ps at SS. Each pin gets a
# branch of its own from the clock port instead: from a buffer beside the port along the north strip to the
# channel beside the pin, then along the channel to the pin's height, a
# buffer every partition_clock_hop um on that path (computed places in the
# strip and channel, so that no wire of the branch is longer than a hop),
# the last one beside the pin. The clock repair stage then delays each pin,
# by buffers beside it, to the top registers' mean less the partition's
# insertion delay in its view.
proc branch_points {start_x start_y corner_x end_y hop} {
  # path: (start_x, start_y) -> (corner_x, start_y) -> (corner_x, end_y)
  set length [expr {abs($corner_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / $hop)))}]
  set step [expr {$length / $count}]
  set points [list [list $start_x $start_y]]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$i * $step}]
    set first [expr {abs($corner_x - $start_x)}]
    if {$along <= $first} {
      set x [expr {$start_x + ($corner_x > $start_x ? 1 : -1) * $along}]
      lappend points [list $x $start_y]
    } else {
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $first)}]
      lappend points [list $corner_x $y]
    }
  }
  return $points
}
if {[llength $partition_clock_pins]} {
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [$block findBTerm $clock_name]
  set root_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $unit}]
  # the north strip, between the partitions' north edges and the core's
  set north 0.0
  foreach {inst iterm} $partition_clock_pins {
    if {[[$inst getBBox] yMax] < [$core yMax] - 10 * $unit} {
      set north [expr {max($north, [[$inst getBBox] yMax] / double($unit))}]
    }
  }
  set strip_y [expr {($north + [$core yMax] / double($unit)) / 2.0}]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  foreach {inst iterm} $partition_clock_pins {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    # the channel beside the edge that holds the pin
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set channel_x [expr {[$box xMin] / double($unit) - $channel_width / 2.0}]
    } else {
      set channel_x [expr {[$box xMax] / double($unit) + $channel_width / 2.0}]
    }
    set points [branch_points $port_x $strip_y $channel_x [expr {$pin_y / double($unit)}] $partition_clock_hop]
    set input $root_net
    set index 0
    foreach point $points {
      incr index
      set last [expr {$index == [llength $points]}]
      set buffer_name [expr {$last ? "${name}_clock_buffer" : "${name}_clock_branch$index"}]
      set net_name [expr {$last ? "${name}_clock" : "${name}_clock_branch$index"}]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set output [odb::dbNet_create $block $net_name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      lassign $point x y
      $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
      $buffer setPlacementStatus PLACED
      set input $output
    }
    $iterm connect $input
    puts [format "%s clock branch: %d buffers, channel at x %.1f um, pin at (%.1f, %.1f) um" \
      $name [llength $points] $channel_x [expr {$pin_x / double($unit)}] [expr {$pin_y / double($unit)}]]
  }
}
