# The hand-off views are written at the three corners of the sign-off. The
# procs of corners.tcl loop over corner_libs and rcx_rules, so both are
# replaced here with one entry a corner, each with the kit's extraction rules
# for that corner (maximum at ss, nominal at tt, minimum at ff).
set view_corners {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}
set corner_libs {}
set rcx_rules {}
foreach {corner rules} $view_corners {
  dict set corner_libs $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  dict set rcx_rules $corner $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
}

set views_dir $out_dir/views
set views_work $out_dir/views_work
