# Clock tree stage, second session: port budgets on the tree, setup and hold
# repair. The tree and the chain reordering change the netlist under the
# timer, and repair_design crashed on such a database in the same session.

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set_thread_count $::env(THREADS)
set out build/$block_name

read_platform $macros [partition_lefs $blackboxes]
read_corners $macros [partition_libs $blackboxes]
read_db $out/4_1_tree.odb
set_dont_use $dont_use_cells
set sdc constraints/$block_name.func.sdc
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Port budgets count from the mean arrival at the registers once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_cts_pre_repair

# setup and hold at both corners, hold with the delay cells freed
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/4_cts.odb
report_stage 4_cts
report_clock_tree 4_cts
