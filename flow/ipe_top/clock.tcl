# ipe_top clock tree

set clock_name core_clk
set clock_tree_args {
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx12f_ASAP7_75t_L
  -sink_clustering_enable
  -sink_clustering_size 16
  -sink_clustering_max_diameter 20
  -repair_clock_nets
}
# a leaf whose registers span more than this (um) is split in two
set leaf_span 16
# Hold is repaired to 15 ps. At 20 ps (against the 20.9 ps by which the
# partitions' views read more hold slack into the stage register than the flat
# timing of r24) repair after the tree ran into its cap of 30% buffers, mostly
# on scan paths, and stopped. Each global-route round repairs slew and
# capacitance again.
set hold_margin 15
set round_repair_design 1
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# a clock gate on a leaf is split off with the leaf's registers (see the tree stage)
set split_clock_gates 1
# the tree's repeaters stand beside their loads (see the tree stage)
set clock_repeaters_at_loads 1
# The partitions' clock pins hang on spines of their own from the clock
# port, with a buffer at most this many um apart (hooks/cts_after_tree.tcl).
# At SS a BUFx12f stage with 60 um of the clock's M5 wire takes about 40 ps.
set partition_clock_hop 60
# Longest wire that the global-route stage's repair leaves, in um. At SS a
# BUFx2 (about 4 kOhm) driving 100 um of the platform's signal wire (32 Ohm
# and 0.173 fF an um) and a pin gives about 0.21 ns of slew at the far end,
# against the limit of 0.32 ns; at 200 um about 0.55 ns.
set repair_max_wire_length 100
