`verilator_config
lint_off -file "*/sky130_sram_macros/*"
lint_off -rule UNUSEDPARAM -file "*tfm_pkg.sv"
// disable iff in the assertions reads the asynchronous reset
lint_off -rule SYNCASYNCNET
