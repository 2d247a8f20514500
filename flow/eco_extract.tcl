# Parasitics of an ECO's start database, in a session of its own because
# extraction drops the router's patches from the database that it reads

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/eco_common.tcl
set_thread_count $::env(THREADS)
read_platform $macros [partition_lefs $blackboxes]
read_db $::env(ECO_FROM)
rename_instance_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_DIR)/start.spef
