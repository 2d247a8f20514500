# Holds a placed level and its flow settings to the floorplan targets

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
foreach setting {target_utilization max_layer} {
  if {[info exists ::env([string toupper $setting])]} {
    set $setting $::env([string toupper $setting])
  }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_platform $macros [partition_lefs $blackboxes]
read_db build/$block_name/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {$value / $::unit}]]
}

# utilization
set tolerance 3.0
if {[info exists target_utilization]} {
  set utilization [core_utilization]
  check [expr {abs($utilization - $target_utilization) <= $tolerance}] \
    [format "utilization %.1f%% within %.0f points of %.0f%%" $utilization $tolerance $target_utilization]
}

# routing layers
set partition [expr {$block_name ne "ipe_top"}]
check [expr {$max_layer eq ($partition ? "M6" : "M7")}] "top routing layer $max_layer"
set highest 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
check [expr {$highest <= [[$tech findLayer $max_layer] getRoutingLevel]}] "no pin above $max_layer"

# macros: placed, inside the core, on the grid, apart
set grid [$tech getManufacturingGrid]
set halo [expr {round(2.0 * $unit)}]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
foreach inst $macro_insts {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  foreach other $macro_insts {
    if {$other eq $inst} continue
    set them [$other getBBox]
    set apart [expr {[$box xMax] <= [$them xMin] || [$them xMax] <= [$box xMin] || [$box yMax] <= [$them yMin] || [$them yMax] <= [$box yMin]}]
    if {!$apart} { check 0 "$name overlaps [$other getName]" }
  }
  # keep-out: no row and no standard cell within the halo
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  set intruders 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} { incr intruders }
  }
  check [expr {$intruders == 0}] "$name keeps 2 um free of rows"
}

# pins: side of the die that each group of ports sits on
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sides [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $sides] 1]
}

proc check_sides {rules} {
  foreach {pattern side} $rules {
    set wrong {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
      incr count
      if {[pin_side $bterm] ne $side} { lappend wrong [$bterm getName] }
    }
    check [expr {$count > 0 && [llength $wrong] == 0}] "$count pins $pattern on the $side edge [lrange $wrong 0 3]"
  }
}

switch $block_name {
  ipe_bank {
    check_sides {ent_* west cfg_* west core_rst_n west core_clk west res_* east}
  }
  ipe_decoder {
    check_sides {chan* west ent_* east cfg_* east scan_* east core_clk east}
  }
  ipe_top {
    check_sides {chan* west res_* east reg_* north core_clk north core_rst_n north scan_* south}
  }
}
if {$partition} {
  set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set middle [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]
  check [expr {abs($middle - ([$die yMin] + [$die yMax]) / 2.0) <= 2 * $unit}] "core_clk at the middle of its edge"
  set supply_layers {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  check [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins on M6 ([lsort -unique $supply_layers])"
}

# bank: macro columns, orientation, the free M6 band and M5 over the columns
if {$block_name eq "ipe_bank"} {
  set owners {}
  foreach inst $macro_insts {
    regexp {^(u_update|g_lane\\?\[[0-9]+\\?\]|u_result_fifo)} [$inst getName] -> owner
    dict lappend owners $owner $inst
  }
  set columns {}
  dict for {owner insts} $owners {
    dict set columns [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]] $insts
  }
  set order {}
  set faces {}
  set band_low [expr {[$die yMin] + [$die dy] / 3}]
  set band_high [expr {[$die yMin] + 2 * [$die dy] / 3}]
  foreach x [lsort -integer [dict keys $columns]] {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    set names [lmap inst $insts {$inst getName}]
    set orients [lsort -unique [lmap inst $insts {$inst getOrient}]]
    check [expr {[llength $orients] == 1}] "column at [um $x] has one orientation ($orients)"
    lappend faces [expr {$orients eq "R0" ? "west" : "east"}]
    regexp {^(u_update|g_lane\\?\[[0-9]+\\?\]|u_result_fifo)} [lindex $names 0] -> owner
    lappend order $owner
    set sides [lmap name $names {expr {[string match *_ask* $name] ? "ask" : ([string match *_bid* $name] ? "bid" : "definitions")}}]
    check [expr {[lsearch $sides ask] < [lsearch $sides bid]}] "column $owner stands bid above ask ($sides)"
    # the middle of the band stays open across every column
    set open_low [expr {($band_low + $band_high) / 2 - 5 * $unit}]
    set open_high [expr {($band_low + $band_high) / 2 + 5 * $unit}]
    set closing [lmap inst $insts {expr {[[$inst getBBox] yMax] > $open_low && [[$inst getBBox] yMin] < $open_high ? [$inst getName] : [continue]}}]
    check [expr {[llength $closing] == 0}] "column $owner leaves 10 um open at mid-height ($closing)"
  }
  check [expr {[lindex $order 0] eq "u_update" && [lindex $order end] eq "u_result_fifo" && [lsort -dictionary [lrange $order 1 end-1]] eq [lrange $order 1 end-1]}] \
    "columns in data-flow order ($order)"
  set shared 0
  for {set i 0} {$i < [llength $faces] - 1} {incr i} {
    if {[lindex $faces $i] eq "east" && [lindex $faces [expr {$i + 1}]] eq "west"} { incr shared }
  }
  check [expr {$shared == 0}] "no two columns share a pin channel ($faces)"

  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= $band_low + $unit && [$box yMax] >= $band_high - $unit \
          && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set blocked 1
    }
  }
  check $blocked "routing blockage on M6 over the band [um $band_low] to [um $band_high]"
  set straps_in_band 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        if {[$box yMax] > $band_low && [$box yMin] < $band_high} { incr straps_in_band }
      }
    }
  }
  check [expr {$straps_in_band == 0}] "no M6 strap in the band ($straps_in_band)"

  foreach x [lsort -integer [dict keys $columns]] {
    set column [dict get $columns $x]
    set right [tcl::mathfunc::max {*}[lmap inst $column {[$inst getBBox] xMax}]]
    foreach name {VDD VSS} {
      set strips {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
          if {[$box xMin] >= $x && [$box xMax] <= $right && [$box getDY] > [$box getDX]} {
            dict set strips [$box xMin] [$box getDX]
          }
        }
      }
      set width [tcl::mathop::+ 0 {*}[dict values $strips]]
      check [expr {$width >= $unit}] "[um $width] um of $name M5 over the column at [um $x]"
    }
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
