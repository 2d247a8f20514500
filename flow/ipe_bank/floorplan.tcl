# ipe_bank floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set halo 2.0
set margin 1.08

# Macro columns, west to east: update pipeline, one per lane, implied store.
# Each column stands its ask copy at the south edge and its bid copy at the
# north edge, so the band at mid-height stays open on M4 for wires that cross
# the columns, where the bank has no M6. The update column's definitions
# stand west of its bid copy, since three macros stacked would close the band.
set roles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_update\.u_definitions} $name]} {
    dict set roles update 2 $inst
  } elseif {[regexp {^u_update\.u_copy_(bid|ask)} $name -> side]} {
    dict set roles update [expr {$side eq "ask" ? 0 : 1}] $inst
  } elseif {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_copy_(bid|ask)} $name -> lane side]} {
    dict set roles lane$lane [expr {$side eq "ask" ? 0 : 1}] $inst
  } elseif {[regexp {^u_result_fifo\.u_implied_(bid|ask)} $name -> side]} {
    dict set roles implied [expr {$side eq "ask" ? 0 : 1}] $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $roles] lane*]]
set columns {}
foreach role [list update {*}$lanes implied] {
  set insts {}
  foreach slot [lsort -integer [dict keys [dict get $roles $role]]] {
    lappend insts [dict get $roles $role $slot]
  }
  lappend columns [list $role $insts [expr {$role eq "implied" ? "MY" : "R0"}]]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# A column's width, and the height of its macros stacked, which sets the
# least core height as before.
set pin_gap 6.0
proc column_size {insts} {
  global pin_gap
  lassign [size_of [lindex $insts 0]] width
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + [lindex [size_of $inst] 1]}]
  }
  foreach inst [lrange $insts 2 end] {
    set width [expr {$width + [lindex [size_of $inst] 0] + $pin_gap}]
  }
  return [list $width $height]
}

set macro_width 0.0
set tallest 0.0
foreach column $columns {
  lassign [column_size [lindex $column 1]] width height
  set macro_width [expr {$macro_width + $width + 2 * $halo}]
  set tallest [expr {max($tallest, $height)}]
}

# outline: fixed where the setup gives one, else sized for the utilization
if {[info exists outline]} {
  lassign $outline die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
} else {
  lassign [core_size [block_areas] $target_utilization $aspect_ratio $placement_growth \
    0 [expr {$tallest + 2 * $halo}]] core_width core_height
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
source $platform_dir/openRoad/make_tracks.tcl

# Logic between the columns is sized by the flops that sit there, and each
# column faces its own logic with its pins.
set groups [dict create west {u_input_fifo u_config u_update u_dispatch} east {u_result_fifo}]
foreach lane $lanes {
  dict set groups $lane [list g_lane\\\[[string range $lane 4 end]\\\] g_lane\[[string range $lane 4 end]\]]
}
set flops [flop_area_by_prefix $groups]
set total [tcl::mathop::+ {*}[dict values $flops]]
set free [expr {$core_width - $macro_width}]
set south [expr {$margin + $halo}]
set north [expr {$margin + $core_height - $halo}]
set x [expr {$margin + $free * [dict get $flops west] / $total + $halo}]
foreach column $columns {
  lassign $column role insts orientation
  lassign [column_size $insts] width height
  if {$role eq "implied"} {
    set x [expr {$margin + $core_width - $free * [dict get $flops east] / $total - $halo - $width}]
  }
  # place_macro puts the pins on the routing tracks, which the router needs
  # to reach these 24 nm pins.
  lassign $insts ask bid
  set copy_x [expr {$x + $width - [lindex [size_of $ask] 0]}]
  place_macro -macro_name [$ask getName] -location [list [snap $copy_x 0.054] [snap $south $row_height]] -orientation $orientation
  place_macro -macro_name [$bid getName] -orientation $orientation \
    -location [list [snap $copy_x 0.054] [expr {floor(($north - [lindex [size_of $bid] 1]) / $row_height) * $row_height}]]
  set extra_x $x
  foreach inst [lrange $insts 2 end] {
    lassign [size_of $inst] extra_width extra_height
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [snap $extra_x 0.054] [expr {floor(($north - $extra_height) / $row_height) * $row_height}]]
    set extra_x [expr {$extra_x + $extra_width + $pin_gap}]
  }
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
  set next [lindex $columns [expr {[lsearch -exact $columns $column] + 1}] 0]
  set x [expr {$x + $width + 2 * $halo}]
  if {[string match lane* $next]} {
    set x [expr {$x + $free * [dict get $flops $next] / $total}]
  }
}

# rows, taps and end caps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Top buses cross the bank at mid-height on M6, so a third of the height is
# kept free of the bank's own M6 wires and straps.
set band_low [snap [expr {$die_height / 3.0}] $row_height]
set band_high [snap [expr {2.0 * $die_height / 3.0}] $row_height]
odb::dbObstruction_create $block [$tech findLayer M6] 0 [expr {round($band_low * $unit)}] \
  [expr {round($die_width * $unit)}] [expr {round($band_high * $unit)}]

# pins: entries and configuration west, results east, clock mid-west
place_pin -pin_name core_clk -layer M4 -location [list 0 [snap [expr {$die_height / 2.0}] 0.048]] \
  -pin_size {0.024 0.024} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names ent_* core_rst_n] -region left:[expr {$band_low + 1}]-[expr {$band_high - 1}]
set_io_pin_constraint -pin_names [port_names cfg_*] -region left:[expr {$band_high + 1}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names [port_names scan_en scan_in*] -region left:1-[expr {$band_low - 1}]
set_io_pin_constraint -pin_names [port_names res_*] -region right:[expr {$band_low + 1}]-[expr {$band_high - 1}]
set_io_pin_constraint -pin_names [port_names scan_out*] -region right:1-[expr {$band_low - 1}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs stand on one grid of 1.92 um. Over the macro columns every slot
# of it holds a pair: the band takes the M6 away there, and the macros and
# the cells beside them in the band are fed along these straps, at least
# 1 um of M5 a net over each column (the specification's rule for the macro
# columns). Over the logic between the columns only every third slot does
# ($logic_m5_pitch um): the dense pairs of r13 to r26 over the whole bank,
# with an M2-to-M5 via stack at every rail they cross, took about 40% of the
# M5 tracks and stood where the bank's M3 wires met the supplies (25 routing
# violations, 14 shorts and two LVS shorts in r26, 17 of them at the entry
# pins in the west logic). The straps stay whole from south to north, so
# that those in the band between a column's two macros reach the M6 straps.
set m5_pitch 1.92
set m5_offset 0.3
set m5_pair [expr {2 * 0.312 + 0.216}]
set logic_every [expr {round($logic_m5_pitch / $m5_pitch)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($unit)}]
set column_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend column_spans [list [expr {[$box xMin] / double($unit) - $halo}] [expr {[$box xMax] / double($unit) + $halo}]]
}
set slots {}
for {set k 0} {$core_x + $m5_offset + $k * $m5_pitch + $m5_pair <= $core_x + $core_width} {incr k} {
  set x0 [expr {$core_x + $m5_offset + $k * $m5_pitch}]
  set x1 [expr {$x0 + $m5_pair}]
  set over_column 0
  foreach span $column_spans {
    if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} { set over_column 1 }
  }
  if {$over_column || $k % $logic_every == 0} { lappend slots $k }
}
# one stripe command for each run of neighbouring slots
set runs {}
foreach k $slots {
  if {[llength $runs] && [lindex $runs end 1] == $k - 1} {
    lset runs end 1 $k
  } else {
    lappend runs [list $k $k]
  }
}
foreach run $runs {
  lassign $run first last
  add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.216 -pitch $m5_pitch \
    -offset [expr {$m5_offset + $first * $m5_pitch}] -number_of_straps [expr {$last - $first + 1}]
}
puts "M5 supply pairs: [llength $slots] on [llength $runs] runs"

# M6 straps below and above the band only
set strap_pitch 5.4
set strap_pair [expr {2 * 0.544 + 0.128}]
set below [expr {int(floor(($band_low - $margin - 0.513 - $strap_pair) / $strap_pitch)) + 1}]
set upper_offset [expr {$band_high - $margin + 0.5}]
set above [expr {int(floor(($core_height - $upper_offset - $strap_pair) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 0.513 -number_of_straps $below
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset $upper_offset -number_of_straps $above
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' M4 supply pins join the core's M5 straps that pass over them.
define_pdn_grid -name macros -macro -cells $macros -halo "$halo $halo $halo $halo" -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
