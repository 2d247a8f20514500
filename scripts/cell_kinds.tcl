# Cells of a level by kind, for the specification's size table

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set file build/$block_name/$stage.odb
if {![file exists $file]} { error "no database $file" }
read_platform $macros [partition_lefs $blackboxes]
read_db $file
set block [ord::get_db_block]

# Synthesis names its cells _N_ or by their register; the placer, the tree
# builder and the repairs name theirs by what they did.
set kinds {logic flops clock_tree repeaters hold_buffers spares taps}
foreach kind $kinds { set count($kind) 0 }
set fill 0
set partitions 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set output_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set output_clock 1 }
  }
  if {[[$inst getMaster] isBlock]} {
    incr partitions
    continue
  }
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    incr fill
  } elseif {[string match TAPCELL* $master]} {
    incr count(taps)
  } elseif {[string match spare* $name]} {
    incr count(spares)
  } elseif {[string match ICG* $master] || $output_clock || [regexp {^(clkbuf|clkload|delaybuf)|_clock_} $name]} {
    incr count(clock_tree)
  } elseif {[string match hold* $name] || [string match HB* $master]} {
    incr count(hold_buffers)
  } elseif {[regexp {^(BUF|INV)} $master] && [regexp {^(rebuffer|split|wire|max_length|max_cap|input|output|place|gain|load)} $name]} {
    incr count(repeaters)
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    incr count(flops)
  } else {
    incr count(logic)
  }
}
set total 0
foreach kind $kinds { incr total $count($kind) }
puts [format "%-12s %s" level $block_name]
puts [format "%-12s %s" stage $stage]
foreach kind $kinds {
  puts [format "%-12s %6d  %5.1f%%" $kind $count($kind) [expr {100.0 * $count($kind) / $total}]]
}
puts [format "%-12s %6d" total $total]
puts [format "%-12s %6d  (not counted)" fill $fill]
puts [format "%-12s %6d  (not counted)" macros $partitions]
