# Clock tree stage: tree, port budgets on the tree, setup and hold repair

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/3_place.odb
set_dont_use $dont_use_cells
set sdc constraints/$block_name.func.sdc
read_sdc $sdc
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins leave the net until the
# register tree is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend iterms $iterm
      $iterm disconnect
    }
  }
  if {[llength $iterms]} { lappend macro_clock_pins $inst $iterms }
}

# Placement repair buffers long nets, the clock too where it crosses the top,
# and the tree builder would then take those buffers as sinks of its macro
# tree. They are removed first.
set clock_buffers {}
set frontier {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name $clock]]
  if {$port ne "NULL"} { lappend frontier [$port getNet] }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend frontier [[$inst findITerm GCLK] getNet] }
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend clock_buffers [$inst getName]
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}
puts "buffers removed from clock nets [llength $clock_buffers]"

# tree
source flow/$block_name/clock.tcl
source_hooks cts_before_tree
clock_tree_synthesis {*}$clock_tree_args

# leaf buffers beside their registers
proc nearest_to_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set distances [lmap sink $sinks {
    lassign [$sink getLocation] x y
    list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y
  }]
  return [lrange [lindex [lsort -real -index 0 $distances] 0] 1 2]
}

set unit [$block getDbUnitsPerMicron]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

# sinks in groups that no macro column separates, sorted west to east
proc column_groups {sinks macro_spans} {
  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $sinks]
  set groups {}
  set group [lindex $ordered 0]
  foreach previous [lrange $ordered 0 end-1] sink [lrange $ordered 1 end] {
    set west [lindex [$previous getLocation] 0]
    set east [lindex [$sink getLocation] 0]
    set apart 0
    foreach span $macro_spans {
      if {[lindex $span 0] >= $west && [lindex $span 1] <= $east} { set apart 1 }
    }
    if {$apart} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  return $groups
}

# Splits a leaf's sinks until each part spans no more than span_limit, at most
# three times over: at the largest gap along the longer side where that gap is
# more than half the limit, else at the middle. A single cut by count had left
# one part of a register-port leaf at the top spanning 100 um (131 ps of
# clock-pin slew at TT, r24).
proc halves {sinks span_limit {depth 0}} {
  set xs [lmap sink $sinks {lindex [$sink getLocation] 0}]
  set ys [lmap sink $sinks {lindex [$sink getLocation] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($span_x, $span_y) <= $span_limit || [llength $sinks] < 2 || $depth >= 3} { return [list $sinks] }
  set axis [expr {$span_x > $span_y ? 0 : 1}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $sinks]
  set cut [expr {[llength $ordered] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set gap [expr {[lindex [[lindex $ordered $i] getLocation] $axis] - [lindex [[lindex $ordered [expr {$i - 1}]] getLocation] $axis]}]
    if {$gap > $widest} { set widest $gap; set at $i }
  }
  if {$widest > $span_limit / 2} { set cut $at }
  incr depth
  return [list {*}[halves [lrange $ordered 0 [expr {$cut - 1}]] $span_limit $depth] \
    {*}[halves [lrange $ordered $cut end] $span_limit $depth]]
}

# A leaf whose registers lie on both sides of a macro column, or span more
# than leaf_span, gets one buffer for each side and half. Where a level sets
# split_clock_gates, a clock gate counts as a register here: at the top, one
# leaf fed three gates in the east strip and one 150 um west of them in the
# channel between the bank columns, whose output then took 258 ps at FF after
# global routing and left its registers 180 ps after their neighbours
# (trial of the stage register). Every leaf buffer
# then moves to the register nearest its registers' centre, with its dummy
# load, so that the router does not detour the leaf around a column.
if {![info exists split_clock_gates]} { set split_clock_gates 0 }
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[string match *DF* [[$load getMaster] getName]]} {
      lappend sinks $load
    } elseif {$split_clock_gates && [string match ICG* [[$load getMaster] getName]]} {
      lappend sinks $load
    } else {
      set sinks {}
      break
    }
  }
  if {![llength $sinks]} continue
  set groups {}
  foreach group [column_groups $sinks $macro_spans] {
    lappend groups {*}[halves $group [expr {$leaf_span * $unit}]]
  }
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set index 0
  foreach moved [lrange $groups 1 end] {
    incr index
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$index]
    set twin_net [odb::dbNet_create $block [$net getName]_split$index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $moved {
      set pin [$sink findITerm CLK]
      $pin disconnect
      $pin connect $twin_net
    }
    $twin setLocation {*}[nearest_to_centre $moved]
    $twin setPlacementStatus PLACED
    incr split
  }
  set location [nearest_to_centre [lindex $groups 0]]
  foreach cell [list $inst {*}$dummies] {
    $cell setLocation {*}$location
  }
}
puts "leaf buffers added $split"

# Where a level sets clock_repeaters_at_loads, each repeater that the tree
# builder put on a clock net (wire*) moves to the edge of its loads' box
# nearest its driver, so that the long wire is the driver's and runs straight
# at the driver's height. At the top the repeater between the tree's channel
# buffer and the east strip's leaves stood in the channel between the east
# banks, whose mouth the merge's nets fill, and the global router took that
# wire round the die's south margin: bank 2's stage registers up to 857 ps
# against a mean of 597 ps, hold -143 ps after the repair rounds. Moved to the
# east strip at the driver's height, the wire crosses bank 2 in its free M6
# band, and the first global route read at most 638 ps (port registers within
# 45.6 ps of their mean).
if {[info exists clock_repeaters_at_loads] && $clock_repeaters_at_loads} {
  set repeaters 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || ![string match clknet* [$input getName]]} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {min(max($dx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($dy, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr repeaters
  }
  puts "clock repeaters moved beside their loads $repeaters"
}

# A register that the tree builder hung on a net above the leaves is moved to
# the nearest leaf, so that it sees the leaves' depth and a short wire.
proc branch_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set only_registers 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || [string match clkload* [$load getName]]} continue
    if {![string match *DF* [[$load getMaster] getName]]} { set only_registers 0; break }
  }
  if {$only_registers} { lappend leaf_drivers $inst }
}
set rehung 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || $inst in $leaf_drivers} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![string match *DF* [[$load getMaster] getName]]} continue
    lassign [$load getLocation] x y
    set best ""
    foreach leaf $leaf_drivers {
      # a leaf of the same gated branch only
      if {[branch_root [$leaf findITerm A]] ne [branch_root $iterm]} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr rehung
  }
}
puts "registers moved to a leaf $rehung"

# Each SRAM gets its own clock buffer beside its pins, driven from the net
# above the nearest register leaf, so it is clocked with the registers and its
# 25 fF pins stay off the leaves.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_*_${clock_name}* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string match *DF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
  }
  if {$sinks == 0} continue
  lassign [$driver getAvgXY] ok x y
  lappend leaves [list [[[$driver getInst] findITerm A] getNet] $x $y]
}
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
foreach {inst iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] ok x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "$name clocked from [$best getName]"
}
# The tree builder balances each partition's clock pin against the top's
# registers by the insertion delay in its timing view, but drives the pin over
# a long wire across the channels. A buffer beside each pin takes that wire.
# A level that sets partition_clock_hop builds each pin's branch itself, in
# its own steps after the tree (flow/LEVEL/hooks).
if {[info exists partition_clock_hop]} { set blackbox_pins {} } else { set blackbox_pins $blackboxes }
foreach name $blackbox_pins {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    set pin [$inst findITerm $clock_name]
    lassign [$pin getAvgXY] ok x y
    set unit [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$clock_name] \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name [$inst getName]_clock_buffer -net_name [$inst getName]_clock
  }
}

source_hooks cts_after_tree
global_connect
puts "scan chains reordered by leaf [restitch_scan_chains]"
detailed_placement
write_db $out/4_1_tree.odb
