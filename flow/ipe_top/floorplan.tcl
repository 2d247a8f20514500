# ipe_top floorplan

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set margin $top_margin
set halo 1.08

# Partitions from west to east: decoder at full height, then two bank
# columns of two rows. The outline is 2:1, and what is left of its width goes
# to the west strip of channel port buffers and the east strip of the merge.
lassign [lef_size build/ipe_bank/ipe_bank.lef] bank_width bank_height
lassign [lef_size build/ipe_decoder/ipe_decoder.lef] decoder_width decoder_height
# place_macro puts the decoder on the M4 track grid, 0.02 um above its
# planned place. With the die exactly the decoder and two margins tall, that
# stood it over the core's north edge, where the grid reached none of its
# supply pins (r20), so the die has a pair of rows more.
set die_height [expr {$decoder_height + 2 * $margin + 2 * $row_height}]
set die_width [snap [expr {2.0 * $die_height}] 0.216]
set strips [expr {$die_width - 2 * $margin - $decoder_width - 2 * $bank_width - 2 * $channel_width}]
set west_strip [snap [expr {max(6.48, 0.25 * $strips)}] 0.216]
if {$strips - $west_strip < 10.8} {
  error "no room for the east strip: [format %.1f $strips] um left for both strips"
}
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"
source $platform_dir/openRoad/make_tracks.tcl

# place_macro puts each partition's pins on the top's routing tracks. Placed
# by plain coordinates, the banks' pins stood half a track off (a y origin of
# 1.08 um is 22.5 M4 pitches) and the router found no path to them.
proc place_partition {name x y} {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Banks 0 and 1 form the west column, 2 and 3 the east, from the south. All
# stand R0, so their pins and M6 bands line up across the die.
set decoder_x [expr {$margin + $west_strip}]
place_partition u_decoder $decoder_x $margin
set west_column [expr {$decoder_x + $decoder_width + $channel_width}]
set east_column [expr {$west_column + $bank_width + $channel_width}]
foreach bank {0 1 2 3} {
  set x [expr {$bank < 2 ? $west_column : $east_column}]
  set y [expr {$margin + ($bank % 2) * ($bank_height + $channel_width)}]
  place_partition u_bank$bank $x $y
}

# rows, taps and end caps in the strips and channels
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins: channels west in the order of the decoder's groups, results east,
# register port, clocks and resets north, scan south.
set quarter [expr {$die_height / 4.0}]
foreach channel {0 1 2 3} {
  set top [expr {$die_height - $channel * $quarter - 1}]
  set bottom [expr {$die_height - ($channel + 1) * $quarter + 1}]
  set_io_pin_constraint -pin_names [port_names chan${channel}_*] -region left:$bottom-$top
}
set_io_pin_constraint -pin_names [port_names res_*] -region right:*
set_io_pin_constraint -pin_names [port_names reg_* core_rst_n] -region top:*
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*
place_pin -pin_name core_clk -layer M5 -location [list [snap [expr {$die_width / 2.0}] 0.048] $die_height] \
  -pin_size {0.024 0.024} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Power grid: rails and M5/M6 straps in the strips and channels, M7 straps
# over the whole die joined to the partitions' M6 supply pins, and a core ring
# of M6 and M7 in the margin. The decoder stands over the core's full height,
# so no M6 strap of the top crosses it: without the ring its M7 straps joined
# nothing but its own pins, and the grid fell into pieces west and east of it
# (the power-grid check of r24). The ring's M6 sides run under every M7 strap.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_ring -grid core -layers {M6 M7} -widths {0.288 0.288} -spacings {0.096 0.096} -core_offsets {0.12 0.12}
# M7 pairs at 5.4 um: at 10.8 um the static drop over the west banks read
# 2.09% (VDD) in the sign-off run of r25, and 0.92% with the grid of that
# database redrawn at 5.4 um and the same powers; 1.088 um straps at 10.8 um
# read 1.77%. The bank's current enters its M6 pins only where M7 crosses them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
# The decoder's grid halo is narrow at its south and north edges, where the
# ring's M6 sides pass it in the margin; the full halo cut them there. The
# banks keep the full halo, so the core's straps in the channels between
# them stay as they were: the clock and the merge's nets share those
# channels, and a trial with the narrow halo at every partition sent a clock
# wire of the east strip round the die's south margin (registers 926 ps late
# at the first global route).
define_pdn_grid -name banks -macro -cells ipe_bank -voltage_domains CORE -halo $halo
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name decoder -macro -cells ipe_decoder -voltage_domains CORE -halo "$halo 0.1 $halo 0.1"
add_pdn_connect -grid decoder -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
