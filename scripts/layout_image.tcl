# DEF of a placed level for its picture

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_platform $macros [partition_lefs $blackboxes]
read_db build/$block_name/$stage.odb
write_def build/$block_name/$stage.def
