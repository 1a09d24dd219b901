# simulation, included by the top Makefile

POPPY ?= poppy
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# The kit's functional cell models, with one unit of delay on every flop and none on gates, so
# that data launched at an edge never races the same edge through a clock gate.
CELL_SIM_FILES := -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v
SRAM_SIM_FILES := -v $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v -v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v

# $(call gate_sim,TOP,FILES,PLUSARGS,LOG): a netlist in four states, without cell timing
gate_sim = $(POPPY) sim --top $(1) -nospecify $(CELL_SIM_FILES) $(2) $(3) > $(4) 2>&1

# $(call rtl_sim,TOP,FILES,PLUSARGS,LOG): the RTL in four states with the kit's SRAM models
rtl_sim = $(POPPY) sim --top $(1) $(CELL_SIM_FILES) $(SRAM_SIM_FILES) $(2) $(3) > $(4) 2>&1

# $(call bench_sim,TOP,FILES,PLUSARGS,LOG): the RTL and its testbench in four states, with the SRAM
# models among FILES
bench_sim = $(POPPY) sim --top $(1) $(CELL_SIM_FILES) $(2) $(3) > $(4) 2>&1
