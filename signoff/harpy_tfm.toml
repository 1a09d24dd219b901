include = "signoff/harpy_tfm.limits.toml"
name = "harpy_tfm-$revision"
design = "design.json"

[vars]
revision = "base"

[files]
synth = "build/harpy_tfm/$revision/synth/harpy_tfm.v"
def = "build/harpy_tfm/$revision/final/harpy_tfm.def"
gds = "build/harpy_tfm/$revision/final/harpy_tfm.gds"

# run-time copies of the kit's LEF with an antenna gate area on every input
# pin, written by the route stage, so that the nets into the macros are
# repaired and checked
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/harpy_tfm/$revision/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/harpy_tfm/$revision/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification times but the locked limits leave without a
# budget: the AHB-Lite reset is released on fabric_clk, and the scan ports and
# the functional ports need budgets in shift mode too
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "gather_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "voxel_*"
modes = ["shift"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.macro_pin]]
name = ["*/u_sram/addr0[*]", "*/u_sram/addr1[*]", "*/u_sram/wmask0[*]"]
reason = "the SRAMs' Liberty limits these pins to 0.04 ns of slew, below what any cell drives at the slow corner; the SDC holds them to 0.5 ns, the macros' limit on their other inputs"
