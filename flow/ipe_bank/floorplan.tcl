# ipe_bank floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set halo 2.0
set margin 1.08

# Macro columns, west to east: update pipeline, one per lane, implied store.
# Each column stands ask, bid and then definitions from the south, so every
# macro reaches M6 straps outside the band with its own M5.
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

proc column_size {insts} {
  set width 0.0
  set height 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {max($width, [$master getWidth] / 1000.0)}]
    set height [expr {$height + [$master getHeight] / 1000.0}]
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

# outline
lassign [core_size [block_areas] $target_utilization $aspect_ratio $placement_growth \
  0 [expr {$tallest + 2 * $halo}]] core_width core_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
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
set x [expr {$margin + $free * [dict get $flops west] / $total + $halo}]
foreach column $columns {
  lassign $column role insts orientation
  lassign [column_size $insts] width height
  if {$role eq "implied"} {
    set x [expr {$margin + $core_width - $free * [dict get $flops east] / $total - $halo - $width}]
  }
  set y [snap [expr {$margin + ($core_height - $height) / 2.0}] $row_height]
  # place_macro puts the pins on the routing tracks, which the router needs to
  # reach these 24 nm pins, so each macro is stacked on the one placed below.
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {([lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight]) / double($unit) + 0.1}]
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
# Denser M5 and wider M6 than the platform's grid, because the band's cells
# draw their current along M5 from the straps above and below it.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 2.7 -offset 0.3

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

# Two M5 straps of 0.504 um for each net over every macro, so that the current
# that crosses the band on M5 alone has at least 1 um of metal a net.
define_pdn_grid -name macros -macro -cells $macros -halo "$halo $halo $halo $halo" -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.6 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
