# Database of an ECO from its spliced DEF

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
read_platform $macros [partition_lefs $blackboxes]
read_def $::env(ECO_DIR)/spliced.def
# A DEF carries no global connection rules, and the cells that an ECO added
# and the fill that a later stage places take their supplies from them: r29's
# top, finished after an ECO read back from its DEF, had 1,094,334 supply
# pins on no net. Spare cells keep the supplies that the DEF gives them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# dont_touch of the cells and nets that had it before the edits
set block [ord::get_db_block]
set source [open $::env(ECO_DIR)/dont_touch.txt]
set held 0
foreach line [split [read $source] \n] {
  if {$line eq ""} continue
  if {![regexp {^(inst|net) (.+)$} $line -> kind name]} { error "dont_touch list: unparsed line '$line'" }
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { error "dont_touch list: no $kind $name in the spliced design" }
  $object setDoNotTouch 1
  incr held
}
close $source
puts "dont_touch set again on $held cells and nets"
write_db $::env(ECO_OUT)
