# Speed grade 100 (core 10 ns): revision cw100.
# The modes read the constraints at speed grade 100, whose core period and
# port budgets the constraints take from their table of grades.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { HARPY_GRADE = "100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { HARPY_GRADE = "100" }

# the scan ports in functional operation: a quarter of the core period, as in
# shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# the data ports keep their functional budgets in shift mode
[[timing.port]]
name = "gather_*"
modes = ["shift"]
input_ns = [0.0, 4.48]
output_ns = [0.0, 4.48]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "voxel_*"
modes = ["shift"]
input_ns = [0.0, 5.44]
output_ns = [0.0, 5.44]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
