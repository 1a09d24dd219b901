# harpy_tfm: the specification's limits for the 80 MHz revisions (base, cw and m1)

kind = "block"
kit = "sky130hd"
cells = 72000                        # ceiling: twice the planned 36,000

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "met4"                   # met5 belongs to the chip grid

[timing]
max_delay_ns = 12.5                  # crossings and asynchronous inputs

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# gathers from the adjacent front end
[[timing.port]]
name = "gather_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# voxels to the DRAM writer across the die
[[timing.port]]
name = "voxel_*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# AHB-Lite control
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# clocks, resets and scan
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# steady-state cycles a tile in the workload at three solver lanes:
# 1.01 x max(35,840 / 3, 16,896)
[[goal]]
figure = "bench_tile_cycles"
max = 17065

# the outline frozen at RTL freeze from the 44.5% starting utilization of the
# base revision: die 2,312.42 x 1,441.60 um, kept by both revisions
[[goal]]
figure = "die_area_um2"
max = 3333590
