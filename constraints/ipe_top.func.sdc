# ipe_top, functional mode

# clocks
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name reg_clk -period 6400 [get_ports reg_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan shift is off in functional mode, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_128x64}]

# The partitions' timing views give each clock-to-output arc one table, from
# the partition's late analysis, so at FF they read slower than the early
# delays that flat timing finds through the same cells: with the early derate
# of 0.95 the top saw hold from the decoder into the distributor 15 to 19 ps
# better, and from a bank into the result merge up to 26 ps better (r30,
# flat timing against the sign-off view, u_distributor.bank_ent_price[29]
# -9.2 ps flat and +7.2 ps at the top). Matched path by path on r30's hold
# endpoints within 30 ps, the early derate that gives flat timing's slack
# lies between 0.862 and 0.906 on the decoder's arcs and between 0.832 and
# 0.878 on the banks'. In flat timing the partitions are netlists, so these
# lib cells are not found and nothing is set.
foreach {partition_cell partition_derate} {ipe_decoder 0.87 ipe_bank 0.84} {
  set partition_view [get_lib_cells -quiet */$partition_cell]
  if {[llength $partition_view]} { set_timing_derate -early $partition_derate -cell_delay $partition_view }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data[*]}]

# budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# channels
set channel_in [get_ports {chan*_tdata[*] chan*_tkeep[*] chan*_tlast chan*_tvalid}]
set_input_delay {*}$core_outside -max 427 $channel_in
set_input_delay {*}$core_outside -min 0 $channel_in
set_output_delay {*}$core_outside -max 427 [get_ports chan*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports chan*_tready]

# results
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 533 $result_out
set_output_delay {*}$core_outside -min 0 $result_out
set_input_delay {*}$core_outside -max 533 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2900 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max 2900 $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# scan, chain 1 on reg_clk and every other chain on core_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_input_delay {*}$core_outside -max 320 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 320 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max 1920 [get_ports {scan_in[1]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$reg_outside -max 1920 [get_ports {scan_out[1]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[1]}]

# resets
# The resets assert asynchronously and are released through each domain's own
# synchronizer, so the input only has to settle within one period of its clock.
set_max_delay 1066.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Same for the register port reset against reg_clk.
set_max_delay 6400 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossing
# reg_clk and core_clk are asynchronous. Request and acknowledge pass two-flop
# synchronizers and address and data are held by the four-phase handshake, so each
# crossing only has to arrive within one period of the capturing clock.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same in the other direction, bounded by one reg_clk period.
set_max_delay 6400 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
