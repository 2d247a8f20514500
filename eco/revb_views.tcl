# Revision B's netlist, parasitics and timing, from its ECO's database

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
report_stage 6_final
report_clock_tree 6_final
