# ipe_top, tree stage, before the tree: each partition's clock pin leaves the
# clock net, so that the tree builder does not hang it on a leaf of the top's
# registers; it gets a branch of its own after the tree (cts_after_tree).

set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blackboxes} continue
  set iterm [$inst findITerm $clock_name]
  $iterm disconnect
  lappend partition_clock_pins $inst $iterm
}
puts "partition clock pins taken off the tree [expr {[llength $partition_clock_pins] / 2}]"
