# the routed layout's parasitics on OpenRCX, the extractor that the sign-off reads them with
source [file join [file dirname [info script]] corners.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(SLEW_DEF)

set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rcx_rules ss]
write_spef $::env(SLEW_SPEF)
