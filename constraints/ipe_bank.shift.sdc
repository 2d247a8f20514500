# ipe_bank, scan shift mode
#
# Port budgets, from the top floorplan. Times are outside the bank, counted from
# the mean clock arrival. Each inter-partition path is split as follows (ps):
#   distributor register -> ent_*, core_rst_n -> bank input   top 450, bank 617
#   bank ent_credit -> top credit counter                       bank 467, top 600
#   bank res_* -> top skid buffers in the east strip            bank 517, top 550
#   top skid ready -> res_ready -> bank output stage            top 400, bank 667
#   register block -> cfg_* -> bank                             top 450, bank 617
#   bank cfg_ack, cfg_rdata, cfg_ready -> register block        bank 517, top 550
# The 32 ps of setup uncertainty come out of the bank's share.

# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# Scan shift is on, so capture paths through the flops are not timed here.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# entry from the distributor
set entry_in [get_ports {ent_valid ent_index[*] ent_side ent_action[*] ent_price[*] ent_qty[*] ent_time[*] core_rst_n}]
set_input_delay {*}$outside -max 450 $entry_in
set_input_delay {*}$outside -min 0 $entry_in
set_output_delay {*}$outside -max 600 [get_ports ent_credit]
set_output_delay {*}$outside -min 0 [get_ports ent_credit]

# results to the merge
set result_out [get_ports {res_valid res_index[*] res_side res_price[*] res_qty[*] res_spread_index[*] res_time[*]}]
set_output_delay {*}$outside -max 550 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# configuration bus
set config_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_ack cfg_rdata[*] cfg_ready}]
set_input_delay {*}$outside -max 450 $config_in
set_input_delay {*}$outside -min 0 $config_in
set_output_delay {*}$outside -max 550 $config_out
set_output_delay {*}$outside -min 0 $config_out

# scan
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
