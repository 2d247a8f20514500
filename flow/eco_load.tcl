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

# the layers' resistance and capacitance of the database before the edits
set tech [ord::get_db_tech]
set source [open $::env(ECO_DIR)/layer_rc.txt]
set layers 0
foreach line [split [read $source] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    error "layer RC list: unparsed line '$line'"
  }
  lassign $line name resistance capacitance
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "layer RC list: no layer $name" }
  $layer setResistance $resistance
  $layer setCapacitance $capacitance
  incr layers
}
close $source
# Extraction takes each via's resistance from its cut layer.
if {[[$tech findLayer V1] getResistance] <= 0} { error "layer RC list: V1 has no resistance" }
puts "layer RC set again on $layers layers"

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
