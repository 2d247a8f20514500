# Finishing stage: fill, final database and DEF, timing on extracted parasitics

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
# the last database before this stage (the top's has a setup pass of its own)
read_db [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "$out/5_2_eco.odb"}]

# A net that bears the name of an instance, as each spare tie's output does,
# breaks the Verilog netlist, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed $renamed"

# Fill of each flavour, since a gap next to an LVT or SLVT cell takes a filler
# of the same implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# The router's patches are dropped by extraction, so the database and DEF
# are written first.
# The SDC is read after the parasitics (see the timing ECO).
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
