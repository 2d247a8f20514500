# Database of an ECO from its spliced DEF

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
read_platform $macros [partition_lefs $blackboxes]
read_def $::env(ECO_DIR)/spliced.def
write_db $::env(ECO_OUT)
