# Shared steps of an ECO on a routed database

# A net that bears the name of an instance, as each spare tie's output does,
# breaks the Verilog netlist and the SPEF, so such nets are renamed as the
# finishing stage does.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "nets renamed $renamed"
}
