# Holds a level's final database to the layout targets that sign-off does not measure

source flow/common.tcl
set block_name $::env(BLOCK)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set defect [expr {[info exists ::env(DEFECT)] ? $::env(DEFECT) : ""}]
set failures 0

# targets
set utilization_targets {ipe_bank 52.0 ipe_decoder 54.0}
set utilization_tolerance 1.0
set channel_limit 12.0
set slvt_limit 28.0
set partition [expr {$block_name ne "ipe_top"}]
set top_layer [expr {$partition ? "M6" : "M7"}]

proc check {ok message} {
  set message [string trimright $message]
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

proc um {value} {
  return [format %.2f [expr {$value / $::unit}]]
}

proc open_block {stage} {
  set path build/$::block_name/$stage.odb
  if {![file exists $path]} {
    check 0 "database $path present"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# The placed database gives the utilization of the plan, the final one the rest.
set placed [open_block 3_place]
set block [expr {$stage eq "3_place" ? $placed : [open_block $stage]}]
set tech [[$block getDb] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# DEFECT makes a bad input in memory for check-layout-bad: the east bank
# column moved to leave a 20 um channel, or a net on M6 in the band and on M7.
switch $defect {
  "" {}
  channel {
    set west [[$block findInst u_bank0] getBBox]
    set east [$block findInst u_bank2]
    set shift [expr {round(20.0 * $unit) - ([[$east getBBox] xMin] - [$west xMax])}]
    foreach name {u_bank2 u_bank3} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $shift}] $y
    }
    puts "defect  u_bank2 and u_bank3 moved [um $shift] um east"
  }
  metal {
    set net [odb::dbNet_create $block layout_check_defect]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    set x [expr {[$die xMin] + round(10.0 * $unit)}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + round(20.0 * $unit)}] $y
    $encoder addTechVia [$tech findVia VIA67]
    $encoder addRect -100 -40 100 40
    $encoder end
    puts "defect  net layout_check_defect on M6 at mid-height, with a via and a patch on M7"
  }
  default {
    error "unknown defect $defect"
  }
}

# Utilization of the plan: standard cells, taps and macros over the core.
# Fill and decaps are left out, so the final figure compares with the placed one.
proc utilization {block} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * [$core dy] / $unit / $unit)}]
}

if {[dict exists $utilization_targets $block_name]} {
  set target [dict get $utilization_targets $block_name]
  set figure [utilization $placed]
  check [expr {abs($figure - $target) <= $utilization_tolerance}] \
    [format "utilization after placement %.1f%% (target %.0f%% within %.0f point)" $figure $target $utilization_tolerance]
} else {
  puts [format "info  utilization after placement %.1f%% (no target)" [utilization $placed]]
}
puts [format "info  utilization at %s %.1f%% (fill and decaps left out)" $stage [utilization $block]]

# top floorplan
if {!$partition} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check [expr {abs($ratio / 2.0 - 1.0) <= 0.01}] \
    [format "outline %s x %s um, ratio %.4f (2 within 1%%)" [um [$die dx]] [um [$die dy]] $ratio]

  set boxes {}
  foreach name {u_decoder u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      check 0 "partition $name present"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
  if {[dict size $boxes] == 5} {
    dict for {name box} $boxes {
      lassign $box x0($name) y0($name) x1($name) y1($name) orient($name)
    }
    set banks {u_bank0 u_bank1 u_bank2 u_bank3}
    set nearest [tcl::mathfunc::min {*}[lmap bank $banks {set x0($bank)}]]
    check [expr {$x1(u_decoder) <= $nearest}] \
      "u_decoder west of every bank (east edge [um $x1(u_decoder)] um, nearest bank at [um $nearest] um)"

    set columns [expr {$x0(u_bank0) == $x0(u_bank1) && $x0(u_bank2) == $x0(u_bank3) && $x1(u_bank0) <= $x0(u_bank2)}]
    set rows [expr {$y0(u_bank0) == $y0(u_bank2) && $y0(u_bank1) == $y0(u_bank3) && $y1(u_bank0) <= $y0(u_bank1)}]
    set orients [lsort -unique [lmap bank $banks {set orient($bank)}]]
    check [expr {$columns && $rows && [llength $orients] == 1}] \
      "banks 2x2, u_bank0 and u_bank1 west, u_bank2 and u_bank3 east, row 0 south, one orientation ($orients)"

    # channels between partitions
    set channels [list \
      u_decoder u_bank0 [expr {$x0(u_bank0) - $x1(u_decoder)}] \
      u_decoder u_bank1 [expr {$x0(u_bank1) - $x1(u_decoder)}] \
      u_bank0 u_bank2 [expr {$x0(u_bank2) - $x1(u_bank0)}] \
      u_bank1 u_bank3 [expr {$x0(u_bank3) - $x1(u_bank1)}] \
      u_bank0 u_bank1 [expr {$y0(u_bank1) - $y1(u_bank0)}] \
      u_bank2 u_bank3 [expr {$y0(u_bank3) - $y1(u_bank2)}]]
    foreach {from to width} $channels {
      check [expr {$width >= 0 && $width <= $channel_limit * $unit}] \
        "channel between $from and $to [um $width] um (at most $channel_limit um)"
    }

    # Gaps to the core edge: the plan's strips are west of the decoder, east of
    # the east column and north of the bank rows, and any other gap is a channel.
    set strips {u_decoder west u_bank2 east u_bank3 east u_bank1 north u_bank3 north}
    dict for {name box} $boxes {
      foreach side {west east south north} {
        switch $side {
          west { set width [expr {$x0($name) - [$core xMin]}] }
          east { set width [expr {[$core xMax] - $x1($name)}] }
          south { set width [expr {$y0($name) - [$core yMin]}] }
          north { set width [expr {[$core yMax] - $y1($name)}] }
        }
        set blocked 0
        dict for {other box} $boxes {
          if {$other eq $name} continue
          set overlap_x [expr {$x0($other) < $x1($name) && $x1($other) > $x0($name)}]
          set overlap_y [expr {$y0($other) < $y1($name) && $y1($other) > $y0($name)}]
          switch $side {
            west { set blocked [expr {$blocked || ($overlap_y && $x1($other) <= $x0($name))}] }
            east { set blocked [expr {$blocked || ($overlap_y && $x0($other) >= $x1($name))}] }
            south { set blocked [expr {$blocked || ($overlap_x && $y1($other) <= $y0($name))}] }
            north { set blocked [expr {$blocked || ($overlap_x && $y0($other) >= $y1($name))}] }
          }
        }
        if {$blocked} continue
        set strip 0
        foreach {owner strip_side} $strips {
          if {$owner eq $name && $strip_side eq $side} { set strip 1 }
        }
        if {$strip} {
          puts "info  strip $side of $name [um $width] um"
        } else {
          check [expr {$width >= 0 && $width <= $channel_limit * $unit}] \
            "channel between $name and the $side core edge [um $width] um (at most $channel_limit um)"
        }
      }
    }
  }
}

# pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

# side whose die edge the pin touches, or none
proc pin_side {bterm} {
  global die
  set box [pin_box $bterm]
  if {$box eq ""} { return none }
  set sides [list [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east \
    [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north]
  lassign [lsort -integer -stride 2 -index 0 $sides] distance side
  return [expr {$distance == 0 ? $side : "none"}]
}

switch $block_name {
  ipe_bank {
    set rules {ent_* west cfg_* west core_rst_n west core_clk west scan_en west scan_in* west res_* east scan_out* east}
  }
  ipe_decoder {
    set rules {chan* west core_clk east ent_* east cfg_* east core_rst_n east scan_* east}
  }
  ipe_top {
    set rules {chan* west res_* east reg_* north core_clk north core_rst_n north scan_* south}
  }
  default {
    error "no pin sides for $block_name"
  }
}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set matched 0
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} { lappend unmatched $name }
}
check [expr {[llength $unmatched] == 0}] "[llength $unmatched] signal ports without a side rule [lrange $unmatched 0 3]"
foreach {pattern side} $rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    if {[pin_side $bterm] ne $side} { lappend wrong [$bterm getName] }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins $pattern on the $side edge, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# clock pin at the middle of its edge
set clock [$block findBTerm core_clk]
set box [expr {$clock eq "NULL" ? "" : [pin_box $clock]}]
set side [dict get $rules core_clk]
if {$box eq ""} {
  check 0 "core_clk pin present"
} else {
  if {$side in {west east}} {
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]
  } else {
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
  }
  check [expr {abs($offset) <= 2 * $unit}] "core_clk [um $offset] um from the middle of the $side edge (at most 2 um)"
}

# Bank band: a third of the die height at mid-height, on rows, as the
# floorplan makes it. Its M6 blockage must cover it over the full width.
set band {}
if {$block_name eq "ipe_bank"} {
  set row [expr {round($row_height * $unit)}]
  set band_low [expr {[$die yMin] + round([$die dy] / 3.0 / $row) * $row}]
  set band_high [expr {[$die yMin] + round(2.0 * [$die dy] / 3.0 / $row) * $row}]
  set band [list $band_low $band_high]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= $band_low && [$box yMax] >= $band_high \
          && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set blocked 1
    }
  }
  check $blocked "M6 blockage over the band [um $band_low] to [um $band_high] um"
  set grid [$block findTrackGrid [$tech findLayer M6]]
  set tracks 0
  set inside 0
  if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
      incr tracks
      if {$y >= $band_low && $y <= $band_high} { incr inside }
    }
  }
  check [expr {$tracks > 0 && 3 * $inside >= $tracks}] \
    [format "%d of %d M6 tracks in the band, %.1f%% (at least a third)" $inside $tracks \
      [expr {$tracks ? 100.0 * $inside / $tracks : 0.0}]]
}

# Routing layers. A via counts on both of its metal layers, with its outline.
set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
proc record {class layer y0 y1 net {whole 0}} {
  global usage limit_level band
  set level [$layer getRoutingLevel]
  if {$level == 0} return
  incr usage($class,shapes)
  if {$level > $usage($class,level)} {
    set usage($class,level) $level
    set usage($class,highest) [$layer getName]
  }
  if {$level > $limit_level} {
    incr usage($class,above)
    set usage($class,above_net) [$net getName]
  }
  lassign $band low high
  if {[llength $band] && [$layer getName] eq "M6" && ($whole ? $y0 >= $low && $y1 <= $high : $y1 > $low && $y0 < $high)} {
    incr usage($class,band)
    set usage($class,band_net) [$net getName]
  }
}

proc record_via {class via y0 y1 net} {
  record $class [$via getBottomLayer] $y0 $y1 $net
  record $class [$via getTopLayer] $y0 $y1 $net
}

# Before detailed routing there are no wires, and the guides stand in for them.
set wires_expected [expr {![regexp {^([1-4]_|5_1_)} $stage]}]
foreach class {special signal clock "signal guide" "clock guide"} {
  array set usage [list $class,shapes 0 $class,patches 0 $class,level 0 $class,highest none $class,above 0 $class,band 0]
}
set routed_nets {signal 0 clock 0}
set guided_nets {signal 0 clock 0}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        record_via special $via [$box yMin] [$box yMax] $net
      } else {
        record special [$box getTechLayer] [$box yMin] [$box yMax] $net
      }
    }
  }
  if {$type in {POWER GROUND}} continue
  set class [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict incr routed_nets $class
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          record_via $class $via [$shape yMin] [$shape yMax] $net
        } else {
          record $class [$shape getTechLayer] [$shape yMin] [$shape yMax] $net
        }
      }
    }
    # The path iterator leaves out the router's patches, so they are read from
    # the wire's codes, as wide as the layer at the point they hang on.
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
        set anchor [lindex [$decoder getPoint] 1]
      } elseif {$code == $odb::dbWireDecoder_RECT} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        record $class $layer [expr {$anchor - $half}] [expr {$anchor + $half}] $net
        incr usage($class,patches)
      }
    }
  }
  # A guide spans a whole routing cell, so it counts in the band only if it
  # lies wholly inside.
  set guides [expr {$wires_expected ? {} : [$net getGuides]}]
  if {[llength $guides]} {
    dict incr guided_nets $class
    foreach guide $guides {
      set box [$guide getBox]
      record "$class guide" [$guide getLayer] [$box yMin] [$box yMax] $net 1
    }
  }
}

proc report_layers {class label} {
  global usage top_layer band
  if {$usage($class,shapes) == 0} {
    check 0 "$label: no shapes"
    return
  }
  set above $usage($class,above)
  set example [expr {$above ? " such as $usage($class,above_net)" : ""}]
  set patches [expr {$class in {signal clock} ? " with $usage($class,patches) patches" : ""}]
  check [expr {$above == 0}] \
    "$label: $usage($class,shapes) shapes$patches, highest $usage($class,highest), $above above $top_layer$example"
  if {[llength $band]} {
    set inside $usage($class,band)
    set example [expr {$inside ? " such as $usage($class,band_net)" : ""}]
    check [expr {$inside == 0}] "$label: $inside M6 shapes in the band$example"
  }
}

report_layers special "special nets"
foreach class {signal clock} {
  set count [dict get $routed_nets $class]
  if {$count > 0} {
    report_layers $class "$count routed $class nets"
  } elseif {$wires_expected} {
    check 0 "routed $class nets at $stage: none"
  } else {
    puts "skip  routed $class nets: none at $stage, before detailed routing"
  }
  set count [dict get $guided_nets $class]
  if {$count > 0} {
    report_layers "$class guide" "global-route guides of $count $class nets"
  }
}

# threshold voltage mix of the standard cells
set flavors {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  } else {
    lappend unknown [$master getName]
  }
}
check [expr {[llength $unknown] == 0}] "[llength $unknown] standard cells without a Vt flavor [lrange [lsort -unique $unknown] 0 3]"
set cells [tcl::mathop::+ {*}[dict values $flavors]]
set share [expr {$cells ? 100.0 * [dict get $flavors SL] / $cells : 100.0}]
check [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "SLVT %d of %d standard cells, %.1f%% (at most %.0f%%), LVT %d, RVT %d" [dict get $flavors SL] $cells $share \
    $slvt_limit [dict get $flavors L] [dict get $flavors R]]

finish
