# harpy_tfm_cw100: the specification's limits for the 100 MHz speed grade of
# revision cw, for a front end at 50 MS/s; the same outline and pins as the
# 80 MHz revisions

kind = "block"
kit = "sky130hd"
cells = 72000                        # ceiling: twice the planned 36,000

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "met4"                   # met5 belongs to the chip grid

[timing]
max_delay_ns = 10.0                  # crossings and asynchronous inputs: one core period

# clocks, functional mode: the core at 100 MHz, the fabric unchanged
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift at 25 MHz as in the 80 MHz grade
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

# gathers from the adjacent front end: 5.6 ns of 12.5, the same share of 10
[[timing.port]]
name = "gather_*"
modes = ["func"]
input_ns = [0.0, 4.48]
output_ns = [0.0, 4.48]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# voxels to the DRAM writer across the die: 6.8 ns of 12.5, the same share of 10
[[timing.port]]
name = "voxel_*"
modes = ["func"]
input_ns = [0.0, 5.44]
output_ns = [0.0, 5.44]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# AHB-Lite control on the unchanged 50 MHz fabric clock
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

# 4 mW a macro at 80 MHz, scaled with the core clock
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# steady-state cycles a tile in the workload at three solver lanes:
# 1.01 x max(35,840 / 3, 16,896), as in the 80 MHz grade
[[goal]]
figure = "bench_tile_cycles"
max = 17065

# the frozen outline of the 80 MHz revisions
[[goal]]
figure = "die_area_um2"
max = 3333590
