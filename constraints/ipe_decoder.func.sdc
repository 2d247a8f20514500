# ipe_decoder, functional mode
#
# Port budgets, from the top floorplan. Times are outside the decoder, counted
# from the mean clock arrival. Each path across the boundary is split as follows (ps):
#   channel port -> top port buffer -> chanN_* -> beat register    outside 427, top 60, decoder 580
#   decoder -> chanN_tready -> top port                            decoder 580, top 60, outside 427
#   output register -> ent_* -> distributor register               decoder 300, top 767
#   output register -> ent_bank, ent_valid -> top credit check
#     -> ent_ready -> decoder stall logic                           decoder 300, top 150, decoder 617
#   register block -> cfg_* -> decoder                             top 450, decoder 617
#   reset register beside the pin -> core_rst_n -> output gating   top 100, then as that output
#   decoder cfg_ack, cfg_rdata, cfg_ready -> register block        decoder 517, top 550
# The 32 ps of setup uncertainty come out of the decoder's share.

# clock
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# Scan shift is off in functional mode, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# channels
set channel_in [get_ports {chan*_tdata[*] chan*_tkeep[*] chan*_tlast chan*_tvalid}]
set_input_delay {*}$outside -max 487 $channel_in
set_input_delay {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max 487 [get_ports chan*_tready]
set_output_delay {*}$outside -min 0 [get_ports chan*_tready]

# entries to the distributor
set entry_out [get_ports {ent_valid ent_bank[*] ent_index[*] ent_side ent_action[*] ent_price[*] ent_qty[*]}]
set_output_delay {*}$outside -max 767 $entry_out
set_output_delay {*}$outside -min 0 $entry_out
set_input_delay {*}$outside -max 450 [get_ports ent_ready]
set_input_delay {*}$outside -min 0 [get_ports ent_ready]

# configuration bus
set config_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_ack cfg_rdata[*] cfg_ready}]
set_input_delay {*}$outside -max 450 $config_in
set_input_delay {*}$outside -min 0 $config_in
set_output_delay {*}$outside -max 550 $config_out
set_output_delay {*}$outside -min 0 $config_out

# reset
# The reset also gates ent_valid, cfg_ack and chanN_tready, so the top drives it
# from a register beside the pin.
set_input_delay {*}$outside -max 100 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan
set_input_delay {*}$outside -max 320 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 320 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
