# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# Once the tree is built the SDC is read again with clock_tree_built set, and
# the port budgets then count from the propagated clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" voxel_*]
set_load 0.015 [get_ports -filter "direction == output" h*]
set_load 0.015 [get_ports irq]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry twice the derate
# of the cells, and their setup checks are lengthened by as much.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_check $sram_masters

# slew limit
# The SRAMs' Liberty limits their address and mask pins to 0.04 ns, which no
# cell meets at the slow corner. The flow reads a copy of that Liberty without
# the limit, and the whole design is held here to 0.5 ns, the macros' limit on
# their other inputs, since a limit cannot be set on single pins.
set_max_transition 0.5 [current_design]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# gathers, from the adjacent front end
set gather_inputs [get_ports -filter "direction == input" gather_*]
set gather_outputs [get_ports -filter "direction == output" gather_*]
set_input_delay {*}$core_outside -max $gather_budget $gather_inputs
set_input_delay {*}$core_outside -min 0.0 $gather_inputs
set_output_delay {*}$core_outside -max $gather_budget $gather_outputs
set_output_delay {*}$core_outside -min 0.0 $gather_outputs

# voxels, to the DRAM writer across the die
set voxel_inputs [get_ports -filter "direction == input" voxel_*]
set voxel_outputs [get_ports -filter "direction == output" voxel_*]
set_input_delay {*}$core_outside -max $voxel_budget $voxel_inputs
set_input_delay {*}$core_outside -min 0.0 $voxel_inputs
set_output_delay {*}$core_outside -max $voxel_budget $voxel_outputs
set_output_delay {*}$core_outside -min 0.0 $voxel_outputs

# AHB-Lite and interrupt
# fabric_rst_n is HRESETn, released on fabric_clk by the system, so it has the
# budget of the AHB-Lite inputs and its recovery and removal are timed.
set ahb_inputs [concat [get_ports -filter "direction == input" h*] [get_ports fabric_rst_n]]
set ahb_outputs [concat [get_ports -filter "direction == output" h*] [get_ports irq]]
set_input_delay {*}$fabric_outside -max 8.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 8.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan ports
# In shift mode the chains leave the block on the south edge and are routed to
# the test pins across the chip, so each side of the external path gets a
# quarter of the 40 ns shift period. Each chain belongs to one clock: the
# stitching gives the fabric_clk chain the last port and the core_clk chains
# the others, and the floorplan check holds it to that. In functional
# operation no flop captures a scan input, since scan_en is held at 0, and the
# ports keep a quarter of the functional period of their clock, so that the
# paths stay timed: 10 ns of a 12.5 ns period left too little for the hold
# buffers that shift mode needs (first sign-off run, scan_in[1], -0.017 ns).
set core_scan_budget [expr {$core_period / 4.0}]
set fabric_scan_budget [expr {$fabric_period / 4.0}]
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_input_names {}
set core_scan_output_names {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_input_names "scan_in\[$chain\]"
  lappend core_scan_output_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_input_names]
set core_scan_outputs [get_ports $core_scan_output_names]
set fabric_scan_input [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_output [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_input
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_input
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_output
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_output

# asynchronous core reset
# core_rst_n is asserted at any time and released through the core's reset
# synchronizer, or from the port in shift mode. The fabric also samples it
# through a synchronizer to see the core in reset. Its paths are bounded in
# length and hold does not apply to them. The zero input delays on both clocks
# only give every endpoint a clock, and the bound replaces them.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fabric_clk -add_delay [get_ports core_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# core_clk and fabric_clk are asynchronous. Only synchronized single bits and
# data held stable by the run handshake cross, so each path is bounded in
# length and hold does not apply to them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
