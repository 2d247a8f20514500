# ipe_top, tree stage, after the tree: the partitions' clock pins (taken off
# the net in cts_before_tree) get spines of their own from the clock port.
#
# In r26 the tree builder hung bank 3's pin on a leaf buffer in the channel
# between the east banks (312.2, 104.2 um), 126 um from the pin in a straight
# line. The global route took that wire round (476 ps at FF) and the pin moved
# from 232 to 699 ps at SS. Here a buffer beside the port drives one spine a
# channel, along the north strip to the channel and down it, with a buffer at
# every pin's height and at most partition_clock_hop um between buffers. The
# partitions on one channel share their spine, and the top's own tree hangs
# on the spines' root buffer. Each pin hangs on a buffer of its
# own beside it, on which the repair stage then puts its delay buffers.

# The tree builder's own repair splits a long clock wire with a max_length
# buffer and leaves it at the driver's end. In the first top build of these
# spines one stood in the channel between the bank columns (230, 149 um) and
# drove two registers 143 um west of it, 144.7 ps of clock-pin slew. Each
# such buffer moves to the edge of its loads' box nearest its driver, as the
# tree stage does with its wire repeaters, so the long wire is its driver's.
set moved_repeaters 0
foreach inst [$block getInsts] {
  if {![string match max_length* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_repeaters
}
puts "clock repeaters of the tree's repair moved beside their loads $moved_repeaters"

# Register groups balanced: each group's tree is delayed, by buffers ahead
# of its tap, to the latest group's mean arrival at SS.
proc group_of {x y} {
  global west_column_east east_column_west east_column_east
  if {$x > $west_column_east && $x < $east_column_west} { return channel }
  if {$x > $east_column_east} { return east }
  return rest
}
proc group_means {} {
  global clock_name unit
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set group [group_of [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    dict lappend sums $group [expr {[dict get $corners slow] * 1e12}]
  }
  set means {}
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
set_propagated_clock [all_clocks]
set means [group_means]
puts "register groups' mean arrival at SS: $means"
set group_delays 0
for {set round 0} {$round < 16} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {group mean} $means {
    if {$mean >= $latest - 10.0} continue
    set last_index 0
    foreach inst [$block getInsts] {
      if {[regexp "^${clock_name}_regs_${group}_(\\d+)\$" [$inst getName] -> index]} { set last_index [expr {max($last_index, $index)}] }
    }
    set last ${clock_name}_regs_${group}_$last_index
    lassign [[$block findInst $last] getLocation] x y
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $last/A] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name ${clock_name}_regs_${group}_delay -net_name ${clock_name}_regs_${group}_delay
    incr added
    incr group_delays
  }
  if {!$added} break
  set means [group_means]
}
puts "register groups balanced with $group_delays buffers: $means"

# Port registers near the mean. In the trial with register groups the
# result counter's leaves in the east strip stood 30 ps before the mean at
# SS, behind the group's clock gates, and single registers up to 55 ps off
# (the specification asks for 30 ps, sign-off for about 53). A leaf whose port
# registers are early gets a buffer ahead of its driver, an early register
# on a shared leaf a buffer of its own, and a late one moves to the nearest
# leaf that is on time.
proc port_registers {} {
  global clock_name
  set found {}
  set inputs [get_ports [lsearch -all -inline -not -regexp [port_names *] "^($clock_name|scan_en|reg_clk)\$"]]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} { dict set found [[sta::sta_to_db_pin $end] getInst] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} { dict set found [[sta::sta_to_db_pin $start] getInst] 1 }
  }
  return [dict keys $found]
}
proc register_latencies {} {
  global clock_name
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name] {
    dict set times [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners slow] * 1e12}]
  }
  return $times
}
set port_insts {}
foreach inst [port_registers] {
  if {[$inst findITerm CLK] ne "NULL"} { lappend port_insts $inst }
}
puts "port registers [llength $port_insts]"
set port_limit 12.0
set leaf_room 18
set leaf_delays 0
set own_leaves 0
set rehung 0
for {set round 0} {$round < 6} {incr round} {
  set times [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  # leaves: their registers' times, and which are early port registers
  set leaf_times {}
  set early {}
  set late {}
  dict for {inst time} $times {
    dict lappend leaf_times [[$inst findITerm CLK] getNet] $time
  }
  foreach inst $port_insts {
    if {![dict exists $times $inst]} continue
    set time [dict get $times $inst]
    if {$time < $mean - $port_limit} { dict lappend early [[$inst findITerm CLK] getNet] $inst }
    if {$time > $mean + $port_limit} { lappend late $inst }
  }
  if {![dict size $early] && ![llength $late]} break
  dict for {leaf insts} $early {
    set on_leaf [dict get $leaf_times $leaf]
    set leaf_mean [expr {[tcl::mathop::+ {*}$on_leaf] / [llength $on_leaf]}]
    set driver [$leaf getFirstOutput]
    if {$leaf_mean < $mean - $port_limit && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne ""
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name port_leaf_delay -net_name port_leaf_delay
      incr leaf_delays
    } else {
      foreach inst $insts {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
          -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
          -buffer_name port_register_clock -net_name port_register_clock
        incr own_leaves
      }
    }
  }
  foreach inst $late {
    lassign [$inst getLocation] x y
    set root_of_register [branch_root [$inst findITerm CLK]]
    set best ""
    dict for {leaf on_leaf} $leaf_times {
      set leaf_mean [expr {[tcl::mathop::+ {*}$on_leaf] / [llength $on_leaf]}]
      if {abs($leaf_mean - $mean) > $port_limit / 2} continue
      # a leaf of the same gated branch only, and with room: a trial without
      # this bound moved 197 registers and read 89.9 ps of clock-pin slew
      if {[llength [dict get $leaf_times $leaf]] >= $leaf_room} continue
      set sink [lsearch -inline -glob [lmap iterm [$leaf getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : ""}}] ?*]
      if {$sink eq "" || [branch_root $sink] ne $root_of_register} continue
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq "" || $best_distance > 25 * $unit} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $best
    dict lappend leaf_times $best [expr {$mean}]
    incr rehung
  }
}
puts [format "port registers: %d leaves delayed, %d given a leaf of their own, %d moved to a leaf on time" $leaf_delays $own_leaves $rehung]

# pins by channel
set channels {}
foreach {inst iterm} $partition_clock_pins {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set channel_x [expr {[$box xMin] / double($unit) - $channel_width / 2.0}]
  } else {
    set channel_x [expr {[$box xMax] / double($unit) + $channel_width / 2.0}]
  }
  dict lappend channels [format %.3f $channel_x] [list $inst $iterm [expr {$pin_y / double($unit)}]]
}

dict for {channel_x pins} $channels {
  set pins [lsort -real -decreasing -index 2 $pins]
  set name ${clock_name}_spine_x[expr {round($channel_x)}]
  set net $root
  set index 0
  # strip, then channel, a buffer at least every hop
  set stops [list [list $channel_x $strip_y ""]]
  foreach pin $pins { lappend stops [list $channel_x [lindex $pin 2] $pin] }
  set x $port_x
  set y $strip_y
  foreach stop $stops {
    lassign $stop stop_x stop_y pin
    set length [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $partition_clock_hop)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      incr index
      set net [place_buffer ${name}_$index $net [expr {$x + ($stop_x - $x) * $fraction}] [expr {$y + ($stop_y - $y) * $fraction}]]
    }
    set x $stop_x
    set y $stop_y
    if {$pin ne ""} {
      lassign $pin inst iterm
      set buffer [odb::dbInst_create $block $master [$inst getName]_clock_buffer]
      set output [odb::dbNet_create $block [$inst getName]_clock]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
      $buffer setPlacementStatus PLACED
      puts [format "%s clock pin on spine %s after %d buffers" [$inst getName] $name $index]
    }
  }
}

# The repair stage can only delay a pin. Where a spine reaches a pin later
# than the top registers' mean less the partition's insertion delay, the
# top's own tree is delayed instead, by buffers between the port and the
# tree's root, until the latest pin is on time.
proc view_insertion_ps {name corner} {
  set file [open build/$name/${name}_$corner.lib]
  set text [read $file]
  close $file
  set range {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp {cell_rise[^v]*values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 200}]] -> value]} {
      error "no ${kind}_clock_tree_path rise value in the $corner view of $name"
    }
    lappend range $value
  }
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}
proc lateness_ps {} {
  global clock_name partition_clock_pins
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name] {
    lappend values [dict get $corners slow]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  set late -1e9
  foreach {inst iterm} $partition_clock_pins {
    set pin [get_pins [$inst getName]/$clock_name]
    set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock_name slow] * 1e12}]
    set target [expr {$mean - [view_insertion_ps [[$inst getMaster] getName] slow]}]
    set late [expr {max($late, $arrival - $target)}]
  }
  return [list $late $mean]
}
# the tree's loads on the root's net: its root buffer, or the last delay buffer
proc tree_loads {} {
  global root
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match *_spine_* [[$iterm getInst] getName]]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}
set_propagated_clock [all_clocks]
lassign [lateness_ps] late mean
puts [format "top registers' mean %.1f ps at SS, latest partition pin %.1f ps after its target" $mean $late]
set delays 0
while {$late > 5.0 && $delays < 12} {
  incr delays
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [tree_loads]] \
    -location [list $port_x [expr {$strip_y - 1.0}]] \
    -buffer_name ${clock_name}_tree_delay -net_name ${clock_name}_tree_delay
  lassign [lateness_ps] late mean
}
puts [format "tree delayed by %d buffers: mean %.1f ps, latest partition pin %.1f ps after its target" $delays $mean $late]

# Scan chains by clock arrival. The stock order walks each chain leaf by
# leaf, nearest first, and where it steps from an early leaf to a late one
# the shift path needs hold buffers: the top's tree spreads its registers
# over 130 ps at SS, and the first trial of these spines missed hold at FF
# by 44.5 ps after the tree's repair (260 hold buffers, RSZ-0064), mostly on
# scan inputs in the result merge's skid buffers. Here a chain takes its
# leaves in bins of 15 ps of arrival at FF, latest first, and nearest first
# within a bin, so that it steps only to a leaf of the same bin or an
# earlier one. Shift runs at 100 MHz, where the longer scan wires cost
# nothing.
estimate_parasitics -placement
sta::worst_slack_cmd min
set arrival_bin {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name] {
  dict set arrival_bin [get_full_name [$pin instance]] [expr {int([dict get $corners fast] * 1e12 / 15.0)}]
}
set body [info body restitch_scan_chains]
set old_key "dict lappend leaves \[\[\[\$inst findITerm CLK\] getNet\] getName\] \$inst"
set new_key "dict lappend leaves \[leaf_key \$inst\] \$inst"
set old_walk "dict for \{leaf group\} \$leaves \{"
set new_walk "set latest \[latest_bin \$leaves\]\n      dict for \{leaf group\} \$leaves \{\n        if \{\[lindex \[split \$leaf |\] 0\] != \$latest\} continue"
foreach {old new} [list $old_key $new_key $old_walk $new_walk] {
  if {[string first $old $body] < 0} { error "restitch_scan_chains has changed: no '$old'" }
  set body [string map [list $old $new] $body]
}
proc leaf_key {inst} {
  set bin [expr {[dict exists $::arrival_bin [$inst getName]] ? [dict get $::arrival_bin [$inst getName]] : 0}]
  return $bin|[[[$inst findITerm CLK] getNet] getName]
}
proc latest_bin {leaves} {
  return [tcl::mathfunc::max {*}[lmap key [dict keys $leaves] {lindex [split $key |] 0}]]
}
proc restitch_scan_chains {} $body
