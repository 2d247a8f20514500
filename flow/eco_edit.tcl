# Edits of an ECO on a routed database, and the DEF that its route starts from

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/eco_common.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $::env(ECO_FROM)
rename_instance_nets

# connections of every net before the edits
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

set ::eco_nets {}
set ::eco_spares_report $eco_dir/spares.txt
source $::env(ECO_SCRIPT)

# Every net whose pins changed is rerouted, whether the edit script named it
# or not, and every net of a cell that moved or changed its master.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
foreach name $::eco_nets {
  if {[$block findNet $name] ne "NULL"} { dict set changed $name 1 }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
  }
}
# A net that has pins to join and no wire after the edits is routed too,
# whether or not its pins changed: in r33's top, the last pass's repairs left
# one net with the same pins as before and no wire, and the routes of the
# changed nets never took it up (an open found only by the sign-off run).
set wireless 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $changed [$net getName]]} { incr wireless }
  dict set changed [$net getName] 1
}
puts "nets without a wire after the edits, not otherwise changed $wireless"
puts "changed nets [dict size $changed]"

foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A DEF carries no dont_touch, so the load step sets it again from this
# list: r29's top, read back from its DEF, had lost it on its 424 spare gates.
set sink [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $sink "inst [$inst getName]" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $sink "net [$net getName]" }
}
close $sink

# Nor does a DEF carry the layers' resistance and capacitance that the flow's
# stages set in the technology (the platform's layer and via RC), and the
# extraction of a database read from LEF and DEF finds no via resistance: on
# r29's top and revision B's bank, every via of the final parasitics had
# none, the bank's clock nets lost 40 to 60% of their resistance, and revision
# B's flat hold read -0.6 ps where the launch clock came 6.5 ps early. The load
# step sets them again from this list.
set sink [open $eco_dir/layer_rc.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
  puts $sink "[$layer getName] [$layer getResistance] [$layer getCapacitance]"
}
close $sink

set sink [open $eco_dir/nets.txt w]
puts $sink [join [lsort [dict keys $changed]] \n]
close $sink
write_def $eco_dir/patched.def
write_db $eco_dir/patched.odb
