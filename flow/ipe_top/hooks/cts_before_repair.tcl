# ipe_top, clock repair stage, once the pins are balanced: the spines, the
# pins' buffers and the tree's delay buffers stay where they were placed, so
# that repair and legalization move no buffer of the clock's long wires.

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^(${clock_name}_(spine|regs|tree_delay)|u_.*_clock_(buffer|delay))" [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "clock spine buffers fixed $fixed"
