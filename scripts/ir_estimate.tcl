# Static drop of a placed partition at the typical corner, with the macro powers of the plan

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set out build/$block_name
read_platform $macros
foreach lib [liberty_files TT] {
  read_liberty $lib
}
foreach name $macros {
  read_liberty [macro_liberty $name]
}
read_db $out/$stage.odb
read_sdc constraints/$block_name.func.sdc
set_parasitics_model
estimate_parasitics -placement

# macro powers: 3 mW for a 1R1W macro, 2 mW for a single port
set macro_power {fakeregfile_128x64 3e-3 fakeram7_128x64 2e-3 fakeram_256x64 2e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set_power_activity -input -activity 0.1
report_power > $out/reports/$stage.power.rpt

set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $out/reports/$stage.ir.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/reports/$stage.ir_$net.csv
  set worst 0.0
  set stream [open $out/reports/$stage.ir_$net.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  puts $summary [format "%s worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply]
}
close $summary
puts [read [set stream [open $out/reports/$stage.ir.rpt]]][close $stream]
