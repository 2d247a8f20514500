# Shared OpenROAD procedures of the flow

proc read_platform {macros {extra_lefs {}}} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# A level's own steps at named points of a stage: each file
# flow/BLOCK/hooks/STAGE_POINT.tcl that exists is sourced there, at global
# level. The stage's hash holds the level's hooks of that stage, so a hook
# reruns its own level only.
proc source_hooks {name} {
  global block_name
  set file flow/$block_name/hooks/$name.tcl
  if {[file exists $file]} {
    puts "hook $file"
    uplevel #0 [list source $file]
  }
}

proc read_corners {macros {extra_libs {}}} {
  global corner_names
  define_corners slow fast
  foreach {corner tag} [lrange $corner_names 0 3] {
    foreach lib [liberty_files $tag] {
      read_liberty -corner $corner $lib
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_liberty $name]
    }
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc set_parasitics_model {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# std cell, tap and macro areas of the block in um2
proc block_areas {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [dict create cells $cells taps $taps macros $macros]
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
  set areas [block_areas]
  return [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
}

# Replace every DFFHQN by the SDFH of the same drive and hang its enable on
# scan_en. Scan inputs stay open until the chains are stitched by location.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} { error "no scan flop for $name" }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# Synthesis ties the test enable of each inferred clock gate low: move it to scan_en.
proc connect_clock_gate_enables {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $scan_enable
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    incr gates
  }
  return $gates
}

# worst or total negative slack of one corner, in ps
proc slack_ps {corner kind min_max} {
  set scene [sta::find_scene $corner]
  if {$kind eq "worst"} {
    set value [sta::worst_slack_scene $scene $min_max]
  } else {
    set value [sta::total_negative_slack_scene_cmd $scene $min_max]
  }
  return [expr {$value * 1e12}]
}

proc report_stage {stage} {
  global block_name
  set dir build/$block_name/reports
  file mkdir $dir
  set summary [open $dir/$stage.summary w]
  foreach corner {slow fast} {
    puts $summary [format "%-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
      [slack_ps $corner worst max] [slack_ps $corner total max] [slack_ps $corner worst min] [slack_ps $corner total min]]
  }
  set areas [block_areas]
  puts $summary [format "cells %d  std %.1f um2  taps %.1f um2  macros %.1f um2  utilization %.1f%%" \
    [llength [[ord::get_db_block] getInsts]] [dict get $areas cells] [dict get $areas taps] \
    [dict get $areas macros] [core_utilization]]
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
    regexp {_([A-Z]+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
  set logic [tcl::mathop::+ 0 {*}[dict values $flavors]]
  puts $summary [format "logic cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $logic [dict get $flavors L] \
    [dict get $flavors R] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $logic}]]
  close $summary
  puts [read [set file [open $dir/$stage.summary]]][close $file]
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $dir/$stage.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.drv.rpt
}

# Core width and height that give the target utilization once placement has
# grown the cells, with taps at the platform distance and rows in pairs. A
# fixed height, when given, sets the width alone.
proc core_size {areas utilization aspect growth {min_width 0} {min_height 0} {fixed_height 0}} {
  global row_height
  set fixed [expr {[dict get $areas cells] * $growth + [dict get $areas macros]}]
  set area [expr {$fixed / ($utilization / 100.0)}]
  for {set pass 0} {$pass < 4} {incr pass} {
    if {$fixed_height > 0} {
      set height $fixed_height
      set width [expr {max($area / $height, $min_width)}]
    } else {
      set width [expr {sqrt($area / $aspect)}]
      set height [expr {$area / $width}]
      if {$height < $min_height} {
        set height $min_height
        set width [expr {$area / $height}]
      }
      if {$width < $min_width} {
        set width $min_width
        set height [expr {max($area / $width, $min_height)}]
      }
    }
    set taps [expr {$height / $row_height * (ceil($width / 25.0) + 2) * 0.108 * $row_height}]
    set area [expr {($fixed + $taps) / ($utilization / 100.0)}]
  }
  set pair [expr {2 * $row_height}]
  return [list [expr {ceil($width / 0.216) * 0.216}] [expr {ceil($height / $pair) * $pair}]]
}

# width and height of a LEF macro, from its SIZE statement
proc lef_size {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $file"
  }
  return [list $width $height]
}

# Engine floorplan: channels between partitions and the north register strip.
# The decoder spans the top's core height, so it takes its height from these.
set channel_width 10.8
set north_strip 8.1
set top_margin 1.08

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# flop area of each group of instance name prefixes
proc flop_area_by_prefix {groups} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set result {}
  dict for {group prefixes} $groups {
    dict set result $group 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$inst getName]
    dict for {group prefixes} $groups {
      foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
          dict set result $group [expr {[dict get $result $group] + [$master getWidth] * [$master getHeight] / $unit / $unit}]
        }
      }
    }
  }
  return $result
}

# views of hardened partitions, written by their own abstract stage
proc partition_lefs {names} {
  set files {}
  foreach name $names {
    lappend files build/$name/$name.lef
  }
  return $files
}

proc partition_libs {names} {
  set views {}
  foreach corner {slow fast} {
    foreach name $names {
      dict lappend views $corner build/$name/${name}_$corner.lib
    }
  }
  return $views
}

# block port names that match any of the patterns
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# clock port that reaches a flop's clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Stitch the scan flops of each clock into balanced chains by location:
# vertical stripes west to east, each walked south to north in rows that
# alternate direction. chains is {clock {chain ...} ...}.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  }
  set stitched 0
  dict for {clock indexes} $chains {
    if {![dict exists $flops $clock]} continue
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $flops $clock]]
    set count [llength $indexes]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    foreach index $indexes {
      set stripe [lrange $members 0 [expr {$size - 1}]]
      set members [lrange $members $size end]
      set rows {}
      foreach inst $stripe {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / (20 * $unit)}] [list $x $inst]
      }
      set order {}
      set flip 0
      foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {$flip} { set line [lreverse $line] }
        foreach pair $line { lappend order [lindex $pair 1] }
        set flip [expr {!$flip}]
      }
      # a chain never ends on a synchronizer's first stage
      if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
      }
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr stitched
      }
      set output [$block findBTerm "scan_out\[$index\]"]
      set tie [$output getNet]
      $output disconnect
      $output connect $previous
      if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
      }
    }
  }
  return $stitched
}

# Clock figures of a level with a built tree: latency, skew and clock-pin slew
# at every corner, and the spread of the port registers around the mean.
proc report_clock_tree {stage} {
  global block_name clock_name
  set dir build/$block_name/reports
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name]
  set port_registers {}
  set inputs [get_ports [lsearch -all -inline -not -regexp [port_names *] "^($clock_name|scan_en)\$"]]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} { dict set port_registers [get_full_name [$end instance]] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} { dict set port_registers [get_full_name [$start instance]] 1 }
  }
  set summary [open $dir/$stage.clock w]
  foreach corner {slow fast} {
    set values {}
    set port_values {}
    dict for {pin corners} $latencies {
      if {![dict exists $corners $corner]} continue
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend values $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_values $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_off 0.0
    foreach time $port_values { set port_off [expr {max($port_off, abs($time - $mean))}] }
    puts $summary [format "%-5s registers %d  latency mean %.1f min %.1f max %.1f ps  port registers %d within %.1f ps of the mean" \
      $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $port_values] $port_off]
  }
  set worst_slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock-pin slew, worst corner %.1f ps" $worst_slew]
  # each partition's clock pin, whose arrival the top's tree sets
  global blackboxes
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blackboxes} continue
    set pin [get_pins [$inst getName]/$clock_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts $summary [format "partition clock pin %s/%s arrival slow %.1f ps fast %.1f ps" [$inst getName] $clock_name \
      [expr {[dict get $times $clock_name slow] * 1e12}] [expr {[dict get $times $clock_name fast] * 1e12}]]
  }
  close $summary
  puts [read [set file [open $dir/$stage.clock]]][close $file]
  report_clock_skew -setup -digits 1 >> $dir/$stage.clock
  report_clock_skew -hold -digits 1 >> $dir/$stage.clock
}

# Reorder each scan chain once the tree is built, so that neighbours in a
# chain share a leaf buffer and shift paths see little skew. A chain keeps its
# flops, ports and its end rule, and is walked leaf by leaf, each leaf and the
# flops in it taken nearest first. Buffers that repair put on a flop's output
# stay with the functional loads, and each scan input is joined to the flop's
# output net itself.
# The scan inputs that a net reaches, through any number of buffers. Repair
# buffers a long scan wire as it likes: a limit of five buffers once cut a
# chain of the top short at a spare flop, and the restitch then gave that
# flop's output a second scan load (the top's scan flush, r24).
proc scan_loads {net {depth 0}} {
  if {$depth > 256} { error "scan path from [$net getName] runs through more than 256 buffers" }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Whether a net reaches a pin through buffers only.
proc scan_reaches {net target {depth 0}} {
  if {$depth > 256} { return 0 }
  if {[$target getNet] eq $net} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] &&
        [scan_reaches [[$inst findITerm Y] getNet] $target [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc nearest_first {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $insts]} {incr i} {
      lassign [[lindex $insts $i] getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

proc restitch_scan_chains {} {
  set block [ord::get_db_block]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    # the net that feeds the first scan input, behind the port's buffers
    set head [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set next ""
      foreach iterm [$head getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next "" ; break }
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} break
      set head $next
    }
    # a chain of a partition passes the top without a flop of its own
    set first [scan_loads $head]
    if {[llength $first] == 0} continue
    if {[llength $first] != 1} { error "scan_in\[$index\] reaches [llength $first] scan inputs" }
    set flops $first
    set members [dict create [lindex $first 0] 1]
    while 1 {
      set next [scan_loads [[[lindex $flops end] findITerm QN] getNet]]
      if {![llength $next]} break
      if {[llength $next] != 1 || [dict exists $members [lindex $next 0]]} {
        error "chain $index forks or loops at [[lindex $flops end] getName]"
      }
      lappend flops [lindex $next 0]
      dict set members [lindex $next 0] 1
    }
    # the chain's end: the scan_out port, or the input of its buffer
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set end [$block findBTerm "scan_out\[$index\]"]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set end [[$iterm getInst] findITerm A] }
    }
    # the trace must have reached the chain's end, or flops behind it would
    # keep their old scan input and fork the chain when it is stitched anew
    if {![scan_reaches [[[lindex $flops end] findITerm QN] getNet] $end]} {
      error "chain $index: the trace stops at [[lindex $flops end] getName] after [llength $flops] flops, short of scan_out\[$index\]"
    }

    set leaves {}
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    lassign [[lindex $flops 0] getLocation] x y
    set order {}
    while {[dict size $leaves]} {
      set best ""
      dict for {leaf group} $leaves {
        foreach inst $group {
          lassign [$inst getLocation] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      lappend order {*}[nearest_first [dict get $leaves $best] $x $y]
      dict unset leaves $best
      lassign [[lindex $order end] getLocation] x y
    }
    if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    foreach inst $order { [$inst findITerm SI] disconnect }
    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $end disconnect
    $end connect $previous
    incr chains
  }
  # buffers left with no load, and then the buffers that fed only those
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $chains
}

# The SRAMs' M4 supply pins are 0.096 um tall, a width that the M4 width
# table leaves out (0.024, 0.12, 0.216, ...), and the SRAMs' layouts are
# empty, so each M4 pad of an M4-M5 supply via on them stands alone in the
# GDS, 0.096 um tall (M4.W.3 in the top's sign-off run of r25, inside a bank).
# Each such pad gets an M4 box 0.120 um tall about the via's centre. Pads
# of other heights keep their shape: the 1x5 arrays' pads are 0.024 um tall,
# a width in the table, and widened to 0.120 um they broke M4.AUX.3 ('M4 may
# not bend') at their corners in the bank's sign-off run of r26, at (95.85,
# 36.48) and (96.13, 36.48) um. Returns the number of pads widened.
proc widen_macro_pin_pads {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set half [expr {round(0.060 * [$block getDbUnitsPerMicron])}]
  set pin_height [expr {round(0.096 * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} { lappend macros [$inst getBBox] }
  }
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set boxes {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || $via eq ""} { set via [$sbox getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} continue
        lassign [$sbox getViaXY] x y
        set inside 0
        foreach box $macros {
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set inside 1; break }
        }
        if {!$inside} continue
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
            if {[$shape yMax] - [$shape yMin] != $pin_height} continue
            lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}] [expr {$y - $half}] [expr {$y + $half}]]
          }
        }
      }
      foreach box $boxes {
        lassign $box x0 x1 y0 y1
        odb::dbSBox_create $swire $m4 $x0 $y0 $x1 $y1 STRIPE
        incr count
      }
    }
  }
  return $count
}
