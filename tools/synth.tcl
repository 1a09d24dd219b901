# gatesyn tools/synth.tcl OUT_DIR RTL_FILE..
# run from the repository root; the file list is design.json's "files"
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILE.."
}
file mkdir $out_dir/reports
set_thread_count 4

# libraries
# The slow corner comes first because it sets the units. The SRAMs have a
# typical view only.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Without the technology LEF the library's wire load model is used, which
# overstates large blocks.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells kept out
# The platform's exclusions, the weakest clock buffer, the delay cells that
# only hold repair should place, every latch but the clock gate, and and2_0,
# whose nitride poly cut breaks the kit's npc.2 rule beside decap and buffer
# cells.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}

# registers
# Every register of the RTL stays under its own name and polarity, constant
# and equal ones too, so that the sign-off structure check and the
# equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules keep their borders for the counts by unit, while logic is still
# optimised across them.
set_keep_hierarchy -all -across

# clock gates
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits 4

# design
read_rtl -top harpy_tfm $rtl_files
link_design harpy_tfm

# The RTL's own gates stay, also one whose enable is constant.
set rtl_clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "clock gates of the RTL: [llength $rtl_clock_gates]"
set_dont_touch $rtl_clock_gates

# The ID register's revision field comes from one tie cell a bit, which stay
# so that a metal change can move a bit; the read logic then takes each bit
# as a signal.
set id_ties [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb_1"]
puts "tie cells of the RTL: [llength $id_ties]"
if {[llength $id_ties] != 8} {
    error "the RTL should instantiate 8 tie cells, for the ID register's revision field"
}
set_dont_touch $id_ties

# The constraints source the sign-off helper for the port budgets.
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/harpy_tfm.v
write_register_record $out_dir/reports/registers.tsv

# reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells_by_module.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 10 > $out_dir/reports/setup_paths.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
