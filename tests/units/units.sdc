# unit synthesis of the datapath, functional mode
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# neighbouring units and macro pins: a flop or a pin register on the far side
set_input_delay 1.0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 1.0 -clock core_clk [all_outputs]
set_false_path -from [get_ports core_rst_sync_n]

# macro read data arrives after the falling edge; 8.0 ns is an estimate from the typical model
set_input_delay 8.0 -clock core_clk [get_ports -quiet *_rdata*]

# block ports
set_input_delay 5.6 -clock core_clk [get_ports -quiet {gather_tvalid gather_tdata* gather_tlast gather_tuser}]
set_output_delay 5.6 -clock core_clk [get_ports -quiet gather_tready]
set_input_delay 6.8 -clock core_clk [get_ports -quiet voxel_tready]
set_output_delay 6.8 -clock core_clk [get_ports -quiet {voxel_tvalid voxel_tdata* voxel_tlast}]
