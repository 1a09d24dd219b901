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

# ports that the specification times but the locked limits leave without a
# budget: the AHB-Lite reset is released on fabric_clk, and the scan ports and
# the functional ports need budgets in shift mode too; the modes and the
# budgets that follow the core period stand in the file of each speed grade
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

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

# crossings between the two clocks (specification, Clocking, resets and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.run_req", "u_sequencer.run_ack", "u_sequencer.run_fin"]
reason = "the start request, its acknowledge and the run-finished flag are levels, each taken through a two-stage synchroniser in the receiving domain (u_cdc.u_run_req_sync, u_run_ack_sync, u_run_fin_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2", "u_cdc.u_core_reset_sync.stage_1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core's reset synchroniser; the fabric sees it as a level through its own synchroniser, u_cdc.u_core_reset_sync, which clears busy and reports the lost run"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.oow_count", "u_sequencer.gather_errors"]
reason = "the core's counters stand still from the end of a run until the next START; the fabric copies them only in the cycle in which the synchronised run-finished flag moves the run state from RUN to DONE_WAIT; in m1, cw and cw100 the same cycle sets IRQ_STATUS bit 3 from the count of gather errors not being zero"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_fabric"]
reason = "the configuration is held from the START write until the run state leaves REQ; the core copies it through a clock gate opened by config_take, which the sequencer raises only after the synchronised start request"

# the scan ports stand in the RTL, tied off; the flops are swapped for scan
# flops and stitched into chains after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow, after synthesis; functional mode holds scan_en and scan_mode at 0"

# AHB-Lite inputs that the register map does not use (interface
# specification, Ports and Register map)
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]", "hwdata[30]", "hwdata[31]"]
reason = "hburst, hprot and hmastlock are accepted and ignored; a transfer is NONSEQ or SEQ alike, so htrans[0] is not read; no register field reaches hwdata[31:30]"
