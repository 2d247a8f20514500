# Fails on an unconstrained endpoint or another check_setup finding in one mode

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set out build/$block_name
set mode $::env(MODE)
read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/3_place.odb
read_sdc constraints/$block_name.$mode.sdc

set report $out/reports/check_setup.$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  puts "check_setup, $mode mode:\n$findings"
  exit 1
}
puts "check_setup, $mode mode: clean"
