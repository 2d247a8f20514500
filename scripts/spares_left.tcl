# Spares that an ECO took and spares left, at least 2% of the level's cells

set file $::env(DATABASE)
if {![file exists $file]} {
  puts "FAIL  database $file present"
  exit 1
}
read_db $file
set block [ord::get_db_block]

# A spare is left while each of its logic inputs stays on a tie cell.
proc on_ties {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

# With SPARES_TAKE set, every spare gate's first input leaves its tie in
# memory, and the check must fail.
if {[info exists ::env(SPARES_TAKE)]} {
  set scan_en [$block findNet scan_en]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $inst setDoNotTouch 0
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $scan_en
        break
      }
    }
  }
  puts "every spare gate taken in memory"
}

# cells and spares
set cells 0
set left 0
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  incr cells
  set name [$inst getName]
  if {[string match spare_tie_* $name] || ![regexp {^spare_(.+)_[0-9]+$} $name]} continue
  if {[on_ties $inst]} {
    incr left
  } else {
    lappend used "$name [$master getName]"
  }
}
puts "spares used [llength $used]"
foreach line [lsort $used] { puts "  $line" }
set share [expr {100.0 * $left / max(1, $cells)}]
set ok [expr {$left >= 0.02 * $cells}]
puts [format "%s  spares left %d, %.2f%% of %d cells, at least 2%%" [expr {$ok ? "pass" : "FAIL"}] $left $share $cells]
exit [expr {!$ok}]
