# ipe_decoder floorplan

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo 2.0
set margin 1.08
set east_gap 6.48

# The decoder stands at full height on the top's west side: two bank rows,
# the channel between them and the north register strip.
lassign [lef_size build/ipe_bank/outline.txt] bank_width bank_height
set die_height [expr {2 * $bank_height + $channel_width + $north_strip}]
set core_height [expr {$die_height - 2 * $margin}]

# hash ways, one column from the south
set ways {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lookup\.g_way\\?\[([0-9]+)\\?\]\.} [$inst getName] -> way]} {
    dict set ways $way $inst
  }
}
set column_height 0.0
set column_width 0.0
dict for {way inst} $ways {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($unit)}]
  set column_width [expr {max($column_width, [[$inst getMaster] getWidth] / double($unit))}]
}

# outline
lassign [core_size [block_areas] $target_utilization $aspect_ratio $placement_growth \
  [expr {$column_width + $east_gap + 2 * $halo}] [expr {$column_height + 2 * $halo}] $core_height] core_width core_height
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
source $platform_dir/openRoad/make_tracks.tcl

# The column stands toward the east with its pins facing the lookup logic to
# its west. The output register sits in the gap east of it, beside ent_*.
set x [snap [expr {$margin + $core_width - $east_gap - $halo - $column_width}] 0.054]
set y [snap [expr {$margin + ($core_height - $column_height) / 2.0}] $row_height]
# place_macro puts the pins on the routing tracks, which the router needs to
# reach these 24 nm pins, so each way is stacked on the one placed below.
foreach way [lsort -integer [dict keys $ways]] {
  set inst [dict get $ways $way]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {([lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight]) / double($unit) + 0.1}]
}

# rows, taps and end caps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins: each channel unit beside its quarter of the west edge (channel 0 to
# the north), entries and reset east at mid-height facing the distributor,
# configuration east above them toward the register strip, scan east below.
# The decoder spans the top's core height, so its north and south edges lie
# on the die margin and carry no pins. Its clock pin is on the east edge too,
# because the top's clock cannot cross the decoder to reach its west edge.
place_pin -pin_name core_clk -layer M4 -location [list $die_width [snap [expr {$die_height / 2.0}] 0.048]] \
  -pin_size {0.024 0.024} -force_to_die_boundary
set quarter [expr {$die_height / 4.0}]
foreach channel {0 1 2 3} {
  set top [expr {$die_height - $channel * $quarter - 1}]
  set bottom [expr {$die_height - ($channel + 1) * $quarter + 1}]
  set_io_pin_constraint -pin_names [port_names chan${channel}_*] -region left:$bottom-$top
}
set entry_low [expr {$die_height / 2.0 - 24}]
set entry_high [expr {$die_height / 2.0 + 24}]
set_io_pin_constraint -pin_names [port_names ent_* core_rst_n] -region right:$entry_low-$entry_high
set_io_pin_constraint -pin_names [port_names cfg_*] -region right:[expr {$entry_high + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [port_names scan_*] -region right:2-[expr {$entry_low - 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 denser than the platform's grid, to keep the drop within the
# partition's share with the ways' power.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# two M5 straps of 0.504 um a net over each way
define_pdn_grid -name macros -macro -cells $macros -halo "$halo $halo $halo $halo" -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.6 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
