# Last violations of the top after its fix's whole route, on the routed and
# extracted wires, with a route of the changed nets only
#
# The fix repairs on the wires of the route before it, and its whole route
# then moves the clock's wires too: r29's first finish read hold -7.7 ps at
# FF on one endpoint (u_time.time_high[1] into
# u_distributor.bank_ent_time[33]) where the fix's estimate had +10 ps. The
# few nets that this pass changes converge in the route of changed nets only,
# which leaves every other wire as it is.

foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/start.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_stage fix_last_start

# Without estimate_parasitics the repairs keep the extracted wires of every
# net that they leave alone.
set_parasitics_model
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 2 -max_buffer_percent 1

# Only new and resized cells take places: every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  if {[lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_stage fix_last_end
