# Spare cells: tied gates and scan flops in clusters on fixed sites

# one grid cluster
# ASAP7 has no 2:1 mux cell, so an AO22 with a spare INV on its select serves as one.
set spare_grid_mix {
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp33_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  AOI21xp5_ASAP7_75t_R 1
  AOI22xp5_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_loads 8

# logic cells of the level: no taps, fill or macros
proc spare_level_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
    incr count
  }
  return $count
}

proc spare_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Row segments and the sites that fixed cells already hold. Cells placed
# by the rough placement are left out, because they move again.
proc spare_site_map {} {
  global spare_rows spare_taken spare_rows_at
  set block [ord::get_db_block]
  set spare_rows {}
  array unset spare_taken
  set spare_rows_at {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set index [llength $spare_rows]
    lappend spare_rows [list $y [$row getOrient] $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getSpacing]]
    set spare_taken($index) {}
    dict lappend spare_rows_at $y $index
  }
  set spare_rows_at [lsort -integer -stride 2 -index 0 $spare_rows_at]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set first [lindex $spare_rows_at 0]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set low [expr {max(0, ([$box yMin] - $first) / $height)}]
    set high [expr {([$box yMax] - $first + $height - 1) / $height}]
    for {set step $low} {$step < $high} {incr step} {
      set y [expr {$first + $step * $height}]
      if {![dict exists $spare_rows_at $y]} continue
      foreach index [dict get $spare_rows_at $y] {
        lassign [lindex $spare_rows $index] - - left right
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend spare_taken($index) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

# end of the held interval that overlaps [x, x + width), or -1
proc spare_overlap {intervals x width} {
  set end -1
  foreach interval $intervals {
    lassign $interval low high
    if {$low < $x + $width && $high > $x} { set end [expr {max($end, $high)}] }
  }
  return $end
}

# Sites for the cells in a window around (x, y), filled row by row outward
# from y. The window widens until every cell fits within the reach, at most
# passes times. Returns the plan (cell, row, position, width) or an empty
# list.
proc spare_plan {insts x y {passes 8}} {
  global spare_rows spare_taken spare_rows_at
  set widths {}
  set length 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    lappend widths $width
    incr length $width
  }
  set height [[[lindex $insts 0] getMaster] getHeight]
  set reach [expr {12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  dict for {row_y indexes} $spare_rows_at {
    set distance [expr {abs($row_y + $height / 2.0 - $y)}]
    if {$distance <= $reach} { lappend rows [list $distance $indexes] }
  }
  set rows [lsort -real -index 0 $rows]
  set window [expr {max([tcl::mathfunc::max {*}$widths], sqrt($length * $height) * 1.2)}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set plan {}
    set next 0
    foreach entry $rows {
      foreach index [lindex $entry 1] {
        lassign [lindex $spare_rows $index] - - left right site
        set low [expr {max($left, $x - $window / 2.0)}]
        set high [expr {min($right, $x + $window / 2.0)}]
        set position [expr {$left + int(ceil(($low - $left) / double($site))) * $site}]
        set held $spare_taken($index)
        while {$next < [llength $insts]} {
          set width [lindex $widths $next]
          if {$position + $width > $high} break
          set end [spare_overlap $held $position $width]
          if {$end >= 0} {
            set position [expr {$left + (($end - $left + $site - 1) / $site) * $site}]
            continue
          }
          lappend plan [list [lindex $insts $next] $index $position $width]
          lappend held [list $position [expr {$position + $width}]]
          incr position $width
          incr next
        }
      }
      if {$next == [llength $insts]} break
    }
    if {$next == [llength $insts]} { return $plan }
    set window [expr {$window * 1.5}]
  }
  return {}
}

# mean distance of a plan's cells from (x, y)
proc spare_plan_distance {plan height x y} {
  global spare_rows
  set sum 0.0
  foreach entry $plan {
    lassign $entry inst index position width
    set sum [expr {$sum + hypot($position + $width / 2.0 - $x, [lindex $spare_rows $index 0] + $height / 2.0 - $y)}]
  }
  return [expr {$sum / [llength $plan]}]
}

# The cells on the sites of a plan, held FIRM, because with tie nets alone
# they would drift in the timing-driven placement.
proc spare_fit {insts x y {search 0}} {
  global spare_rows spare_taken
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [[[lindex $insts 0] getMaster] getHeight]
  set best [spare_plan $insts $x $y]
  # A cluster beside registers whose centre falls on a macro or on held
  # sites is filled from the nearest rows above or below it, which can
  # stand farther off than a place to its side (the bank's lane cluster,
  # whose anchors' centre lies on a copy macro, 10.1 um off in r27). The
  # window's centre is then tried on rings round the anchors' centre, every
  # micron out to 12 um in 16 directions, with the window widened at most
  # once so that the cluster stays compact and does not straddle a macro,
  # and the plan whose cells lie nearest the anchors' centre on average is
  # kept.
  if {$search} {
    set best_distance inf
    if {[llength $best]} { set best_distance [spare_plan_distance $best $height $x $y] }
    for {set radius 1} {$radius <= 12} {incr radius} {
      for {set step 0} {$step < 16} {incr step} {
        set angle [expr {$step * acos(-1) / 8.0}]
        set plan [spare_plan $insts [expr {$x + $radius * $unit * cos($angle)}] [expr {$y + $radius * $unit * sin($angle)}] 2]
        if {![llength $plan]} continue
        set distance [spare_plan_distance $plan $height $x $y]
        if {$distance < $best_distance} {
          set best $plan
          set best_distance $distance
        }
      }
    }
  }
  if {![llength $best]} {
    error [format "no room for a spare cluster at %.1f %.1f" [expr {$x / $unit}] [expr {$y / $unit}]]
  }
  foreach entry $best {
    lassign $entry inst index position width
    lassign [lindex $spare_rows $index] row_y orient
    $inst setOrient $orient
    $inst setLocation $position $row_y
    $inst setPlacementStatus FIRM
    lappend spare_taken($index) [list $position [expr {$position + $width}]]
  }
}

# Create one cluster at (x, y) and return its spares, ties left out.
# Gate inputs and flop data pins share a tie cell per few loads. Supply
# pins are connected here, because global_connect skips dont_touch cells.
proc spare_cluster {name mix clock_net x y} {
  global spare_tie_master spare_tie_loads
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  set tie_master [$db findMaster $spare_tie_master]
  set cells {}
  set spares {}
  set ties {}
  set loads $spare_tie_loads
  foreach {master_name number} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    for {set step 0} {$step < $number} {incr step} {
      set inst [odb::dbInst_create $block $master spare_${name}_[llength $spares]]
      foreach mterm [$master getMTerms] {
        set pin [$inst findITerm [$mterm getName]]
        switch -- [$mterm getSigType] {
          POWER { $pin connect $power }
          GROUND { $pin connect $ground }
        }
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch -- [$mterm getName] {
          CLK { $pin connect $clock_net }
          SE { $pin connect $scan_enable }
          SI {}
          default {
            if {$loads >= $spare_tie_loads} {
              set tie_name spare_tie_${name}_[llength $ties]
              set tie [odb::dbInst_create $block $tie_master $tie_name]
              set tie_net [odb::dbNet_create $block $tie_name]
              [$tie findITerm L] connect $tie_net
              [$tie findITerm VDD] connect $power
              [$tie findITerm VSS] connect $ground
              lappend ties $tie
              lappend cells $tie
              set loads 0
            }
            $pin connect $tie_net
            incr loads
          }
        }
      }
      # the stitcher links each chain through the flops' QN nets
      if {[$master isSequential]} {
        [$inst findITerm QN] connect [odb::dbNet_create $block spare_${name}_[llength $spares]_qn]
      } else {
        $inst setDoNotTouch 1
      }
      lappend spares $inst
      lappend cells $inst
    }
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
    [[$tie findITerm L] getNet] setDoNotTouch 1
  }
  spare_fit $cells $x $y
  return $spares
}

# Grid cluster centres, each on the row tile farthest from the ones so
# far, which keeps the largest gap to a spare small in channels too. The
# clusters beside registers are left out, because they move later.
proc spare_grid_points {count} {
  global spare_rows
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tile [expr {10 * $height}]
  array set area {}
  foreach row $spare_rows {
    lassign $row y - left right
    set line [expr {($y + $height / 2 - [$core yMin]) / $tile}]
    for {set column [expr {($left - [$core xMin]) / $tile}]} {1} {incr column} {
      set low [expr {max($left, [$core xMin] + $column * $tile)}]
      set high [expr {min($right, [$core xMin] + ($column + 1) * $tile)}]
      if {$high <= $low} break
      set key $column,$line
      set area($key) [expr {([info exists area($key)] ? $area($key) : 0) + ($high - $low) * $height}]
    }
  }
  set tiles {}
  foreach key [lsort -dictionary [array names area]] {
    if {$area($key) < $tile * $tile / 2} continue
    lassign [split $key ,] column line
    lappend tiles [list [expr {[$core xMin] + ($column + 0.5) * $tile}] [expr {[$core yMin] + ($line + 0.5) * $tile}] Inf]
  }
  set points {}
  set centres {}
  while {[llength $points] < 2 * $count && [llength $tiles]} {
    set updated {}
    set best 0
    set farthest -1.0
    foreach entry $tiles {
      lassign $entry x y nearest
      foreach {centre_x centre_y} $centres {
        set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set best [llength $updated]
      }
      lappend updated [list $x $y $nearest]
    }
    set tiles $updated
    set centres [lrange [lindex $tiles $best] 0 1]
    lappend points {*}$centres
  }
  return $points
}

# anchor registers of a cluster pattern, by the value of its captured group
proc spare_anchor_groups {name pattern} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set match [regexp -inline -- $pattern [string map {\\ {}} [$inst getName]]]
    if {[llength $match]} { dict lappend groups [lindex $match 1] $inst }
  }
  if {![dict size $groups]} { error "no anchors for spare cluster $name" }
  return $groups
}

# Spares of the level: fraction times the cells at insertion, first the
# clusters beside their anchor registers, then a grid over the core. A
# cluster pattern that captures a group, such as a lane number, gives one
# cluster per value.
proc insert_spares {fraction clusters} {
  global spare_grid_mix scan_chains
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set cells [spare_level_cells]
  set goal [expr {int(ceil($fraction * $cells))}]
  spare_site_map
  set spares {}

  # clusters beside anchor registers
  foreach {name pattern mix} $clusters {
    dict for {suffix anchors} [spare_anchor_groups $name $pattern] {
      set clock ""
      foreach inst $anchors {
        if {[[$inst getMaster] isSequential]} {
          set clock [clock_source [$inst findITerm CLK]]
          break
        }
      }
      if {$clock eq ""} { error "no clock at the anchors of spare cluster $name$suffix" }
      lassign [spare_centre $anchors] x y
      set members [spare_cluster $name$suffix $mix [[$block findBTerm $clock] getNet] $x $y]
      lassign [spare_centre $members] cluster_x cluster_y
      puts [format "spare cluster %s: %d cells on %s, %.1f um from %d anchors" $name$suffix [llength $members] \
        $clock [expr {hypot($cluster_x - $x, $cluster_y - $y) / $unit}] [llength $anchors]]
      lappend spares {*}$members
    }
  }

  # grid over the core
  set clock_net [[$block findBTerm [lindex $scan_chains 0]] getNet]
  set size [tcl::mathop::+ {*}[dict values $spare_grid_mix]]
  set count [expr {max(0, int(ceil(($goal - [llength $spares]) / double($size))))}]
  set index 0
  foreach {x y} [spare_grid_points $count] {
    lappend spares {*}[spare_cluster grid$index $spare_grid_mix $clock_net $x $y]
    incr index
  }
  puts [format "spares %d in %d grid clusters and %d beside registers, %.2f%% of %d cells" [llength $spares] \
    $index [expr {[llength $spares] - $index * $size}] [expr {100.0 * [llength $spares] / $cells}] $cells]
  return [llength $spares]
}

# The timing-driven placement moves the anchor registers, so the clusters
# beside them are placed again on the anchors' new centre.
proc recentre_spare_clusters {clusters} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set moves {}
  foreach {name pattern mix} $clusters {
    dict for {suffix anchors} [spare_anchor_groups $name $pattern] {
      set members {}
      foreach inst [$block getInsts] {
        if {[regexp "^spare_(tie_)?$name${suffix}_\\d+\$" [$inst getName]]} {
          $inst setPlacementStatus PLACED
          lappend members [list {*}[$inst getLocation] $inst]
        }
      }
      set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
      lappend moves $name$suffix $anchors [lmap entry $members {lindex $entry 2}]
    }
  }
  spare_site_map
  foreach {label anchors members} $moves {
    lassign [spare_centre $members] old_x old_y
    lassign [spare_centre $anchors] x y
    spare_fit $members $x $y 1
    lassign [spare_centre $members] new_x new_y
    puts [format "spare cluster %s: moved %.1f um, now %.1f um from its anchors" $label \
      [expr {hypot($new_x - $old_x, $new_y - $old_y) / $unit}] [expr {hypot($new_x - $x, $new_y - $y) / $unit}]]
  }
}
