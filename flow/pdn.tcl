source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/pins/$design.odb

# taps, with the rows cut back to the macro keep-outs
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
source [file join [file dirname [info script]] supplies.tcl]
set_voltage_domain -name CORE -power VPWR -ground VGND

# cell grid: met1 rails, met4 straps between the macros, met5 straps over everything as the block pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# sram rings on met4, joined to the met5 straps that cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

foreach net {VPWR VGND} {
  check_power_grid -net $net
}

checkpoint pdn
