# Holds the spare cells of a level to the plan's rules

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set file build/$block_name/$stage.odb
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc finish {} {
  puts "$::failures failed"
  exit [expr {$::failures > 0}]
}

# the first few offenders, if any
proc listed {names} {
  if {![llength $names]} { return "" }
  return ", [llength $names] not: [join [lrange $names 0 4]][expr {[llength $names] > 5 ? " ..." : ""}]"
}

proc um {value} {
  return [format %.1f [expr {$value / $::unit}]]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}]
}

# buffers and inverters that a scan path may pass through
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return 0 }
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The scan input of a flop comes from a scan_in port or a flop output.
proc scan_source_ok {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [string match scan_in* [$bterm getName]]
    }
    set source [driver $net]
    if {$source eq ""} { return 0 }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} { return 1 }
    if {![is_repeater $inst]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The flop output reaches another flop's scan input or a scan_out port.
proc scan_sink_ok {iterm} {
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return 1 }
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "SI"} { return 1 }
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# plan's rules for the clusters beside registers
set cluster_rules {
  lane {gates 30 flops 2 kinds {NOR4 NOR5 NAND4 NAND5}}
  status {gates 4 flops 1 kinds {}}
  result {gates 4 flops 1 kinds {}}
}
set level_clusters {ipe_bank lane ipe_decoder {} ipe_top {status result}}

# database
if {![file exists $file]} {
  check 0 "database $file present"
  finish
}
read_db $file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
check 1 "database $file present"

# With SPARES_BREAK set, faults are planted in the bank's database in
# memory, and each must show as one failed item.
set planted 0
if {[info exists ::env(SPARES_BREAK)]} {
  set grid {}
  set lane {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_grid([0-9]+)_[0-9]+$} $name -> index]} { dict lappend grid $index $inst }
    if {[regexp {^spare_lane0_[0-9]+$} $name]} { lappend lane $inst }
  }
  foreach net [$block getNets] {
    if {[string match spare_tie_* [$net getName]]} { $net setDoNotTouch 0 }
  }
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set kept {}
  set removed {}
  set kept_gates {}
  set kept_flops {}
  dict for {index members} $grid {
    if {[lindex [centre $members] 0] > $middle} {
      lappend removed $index
      continue
    }
    lappend kept $index
    foreach inst $members {
      if {[[$inst getMaster] isSequential]} { lappend kept_flops $inst } else { lappend kept_gates $inst }
    }
  }

  # a gate input off its tie
  set gate [lindex $kept_gates 0]
  $gate setDoNotTouch 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [$block findNet scan_en]
      break
    }
  }
  $gate setDoNotTouch 1
  incr planted

  # a tie cell off its supply
  set tie [$block findInst spare_tie_grid[lindex $kept 0]_0]
  $tie setDoNotTouch 0
  [$tie findITerm VDD] disconnect
  incr planted

  # a flop clock off the tree, and another flop out of its chain
  [[lindex $kept_flops 0] findITerm CLK] disconnect
  [[lindex $kept_flops 0] findITerm CLK] connect [odb::dbNet_create $block spare_break_clock]
  [[lindex $kept_flops 1] findITerm SI] disconnect
  incr planted 2

  # the lane cluster without its NAND5 gates, and moved 20 um north
  foreach inst $lane {
    if {[string match NAND5* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    } else {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + round(20 * $unit)}]
    }
  }
  incr planted 2

  # the grid's east half removed, which leaves a gap, and the gates of the
  # west half but the first cluster, which drops the count
  foreach index $removed {
    foreach inst [dict get $grid $index] {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach index [lrange $kept 1 end] {
    foreach inst [dict get $grid $index] {
      if {[[$inst getMaster] isSequential]} continue
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  incr planted 2
  puts "planted $planted faults"
}

# spares and logic cells
set cells 0
set spares {}
set ties {}
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  incr cells
  set name [$inst getName]
  if {[string match spare_tie_* $name]} { lappend ties $inst }
  if {[string match spare_tie_* $name] || ![regexp {^spare_(.+)_[0-9]+$} $name -> cluster]} continue
  lappend spares $inst
  dict lappend clusters $cluster $inst
}
set flops {}
set gates {}
foreach inst $spares {
  if {[[$inst getMaster] isSequential]} { lappend flops $inst } else { lappend gates $inst }
}
check [expr {[llength $spares] >= 0.02 * $cells}] [format "spares %d (%d gates, %d flops) in %d clusters, %.2f%% of %d cells, at least 2%%" \
  [llength $spares] [llength $gates] [llength $flops] [dict size $clusters] [expr {100.0 * [llength $spares] / max(1, $cells)}] $cells]
if {![llength $spares]} { finish }

# placement
set loose {}
foreach inst $spares {
  if {![$inst isPlaced]} { lappend loose [$inst getName] }
}
check [expr {![llength $loose]}] "spares placed[listed $loose]"

# supply pins, which global_connect skips on dont_touch cells
set unpowered {}
foreach inst [concat $spares $ties] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unpowered [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
check [expr {![llength $unpowered]}] "spare and tie supply pins on the supply nets ([llength $spares] spares, [llength $ties] ties)[listed $unpowered]"

# tied inputs
set open {}
set inputs 0
foreach inst $spares {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$sequential && $pin ne "D"} continue
    incr inputs
    set net [$iterm getNet]
    set source [expr {$net eq "NULL" ? "" : [driver $net]}]
    if {$source eq "" || ![is_tie [$source getInst]]} { lappend open [$inst getName]/$pin }
  }
}
check [expr {![llength $open]}] "spare gate inputs and flop data pins on tie cells ($inputs)[listed $open]"

set loose {}
foreach inst $gates {
  if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
}
check [expr {![llength $loose]}] "spare gates dont_touch[listed $loose]"

# anchors of the clusters beside registers, one cluster per lane in the bank
if {![info exists spare_clusters]} { set spare_clusters {} }
set patterns {}
foreach {name pattern mix} $spare_clusters {
  dict set patterns $name $pattern
}
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} { dict set lanes $lane 1 }
}
set expected {}
set anchor_groups {}
set anchor_clocks {}
foreach name [dict get $level_clusters $block_name] {
  if {![dict exists $patterns $name]} {
    check 0 "cluster $name set up"
    continue
  }
  set groups {}
  foreach inst [$block getInsts] {
    set match [regexp -inline -- [dict get $patterns $name] [string map {\\ {}} [$inst getName]]]
    if {[llength $match]} { dict lappend groups [lindex $match 1] $inst }
  }
  set suffixes [expr {$name eq "lane" ? [lsort -integer [dict keys $lanes]] : {{}}}]
  if {![llength $suffixes]} { check 0 "lanes present" }
  foreach suffix $suffixes {
    lappend expected $name $name$suffix
    if {![dict exists $groups $suffix]} continue
    dict set anchor_groups $name$suffix [dict get $groups $suffix]
    foreach inst [dict get $groups $suffix] {
      if {[[$inst getMaster] isSequential]} {
        dict set anchor_clocks $name$suffix [clock_source [$inst findITerm CLK]]
        break
      }
    }
  }
}

# Clock and scan: grid flops on the first clock of the chains, the others
# on the clock of their anchors.
set main_clock [lindex $scan_chains 0]
set stray {}
set unchained {}
foreach inst $flops {
  regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> label
  set clock [expr {[dict exists $anchor_clocks $label] ? [dict get $anchor_clocks $label] : $main_clock}]
  if {[clock_source [$inst findITerm CLK]] ne $clock} { lappend stray [$inst getName] }
  if {![scan_source_ok [$inst findITerm SI]] || ![scan_sink_ok [$inst findITerm QN]]} { lappend unchained [$inst getName] }
}
check [expr {![llength $stray]}] "spare flop clocks reach their clock port ([llength $flops] flops)[listed $stray]"
check [expr {![llength $unchained]}] "spare flops in scan chains ([llength $flops] flops)[listed $unchained]"

# clusters beside registers
foreach {name label} $expected {
  if {![dict exists $anchor_groups $label]} {
    check 0 "cluster $label anchors present"
    continue
  }
  set rule [dict get $cluster_rules $name]
  set kinds [dict get $rule kinds]
  set anchors [dict get $anchor_groups $label]
  set members [expr {[dict exists $clusters $label] ? [dict get $clusters $label] : {}}]
  set count_flops 0
  set count_gates 0
  set found {}
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} { incr count_flops } else { incr count_gates }
    foreach kind $kinds {
      if {[string match ${kind}x* $master]} { dict incr found $kind }
    }
  }
  set wide {}
  set missing 0
  foreach kind $kinds {
    set number [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    lappend wide "$kind $number"
    if {!$number} { incr missing }
  }
  check [expr {$count_gates >= [dict get $rule gates] && $count_flops >= [dict get $rule flops] && !$missing}] \
    "cluster $label $count_gates gates (at least [dict get $rule gates]) and $count_flops flops (at least [dict get $rule flops])[expr {[llength $wide] ? ", [join $wide {, }]" : ""}]"
  if {![llength $members]} continue
  lassign [centre $anchors] anchor_x anchor_y
  lassign [centre $members] cluster_x cluster_y
  set distance [expr {hypot($cluster_x - $anchor_x, $cluster_y - $anchor_y)}]
  check [expr {$distance <= 10 * $unit}] "cluster $label centre ([um $cluster_x], [um $cluster_y]) [um $distance] um from its [llength $anchors] anchors, at most 10 um"
}

# Spread: every 5 um tile that is mostly rows lies near a cluster, within
# twice the pitch of an even grid of the same number of clusters.
set core [$block getCoreArea]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile [expr {round(5 * $unit)}]
array set area {}
set total 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $tile}]
  for {set column [expr {([$box xMin] - [$core xMin]) / $tile}]} {1} {incr column} {
    set low [expr {max([$box xMin], [$core xMin] + $column * $tile)}]
    set high [expr {min([$box xMax], [$core xMin] + ($column + 1) * $tile)}]
    if {$high <= $low} break
    set area($column,$line) [expr {([info exists area($column,$line)] ? $area($column,$line) : 0.0) + ($high - $low) * $height}]
    set total [expr {$total + ($high - $low) * double($height)}]
  }
}
set centres {}
dict for {cluster members} $clusters {
  lappend centres [centre $members]
}
set pitch [expr {sqrt($total / [llength $centres])}]
set worst 0.0
set worst_at {}
foreach key [array names area] {
  if {$area($key) < 0.5 * $tile * $tile} continue
  lassign [split $key ,] column line
  set x [expr {[$core xMin] + ($column + 0.5) * $tile}]
  set y [expr {[$core yMin] + ($line + 0.5) * $tile}]
  set nearest Inf
  foreach point $centres {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at [list $x $y]
  }
}
check [expr {$worst <= 2 * $pitch}] [format "spread: every row tile within %s um of a cluster, at most %s um (tile at %s, %s)" \
  [um $worst] [um [expr {2 * $pitch}]] [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]

finish
