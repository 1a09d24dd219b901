# slow and fast corners for the stages after placement
# The SRAMs have a typical view only, so the same run-time copy serves both corners.
set corner_libs [dict create \
  ss $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]

proc read_corner_views {} {
  if {[llength $::sram_libs] != 2} {
    error "expected two SRAM timing views in $::out_dir/lib, found [llength $::sram_libs]"
  }
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner lib} $::corner_libs {
    read_liberty -corner $corner $lib
    foreach sram_lib $::sram_libs {
      read_liberty -corner $corner $sram_lib
    }
  }
}


proc timing_summary {stage label} {
  set channel [open $::out_dir/$stage/summary.rpt a]
  foreach corner [dict keys $::corner_libs] {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::format_time [sta::worst_slack_scene $scene max] 3]
    set setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
    set hold_wns [sta::format_time [sta::worst_slack_scene $scene min] 3]
    set hold_tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]
    set line "$label $corner setup wns $setup_wns tns $setup_tns hold wns $hold_wns tns $hold_tns"
    puts $channel $line
    puts "timing: $line"
  }
  close $channel
}

proc timing_reports {stage} {
  set file $::out_dir/$stage/timing.rpt
  foreach corner [dict keys $::corner_libs] {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 >> $file
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/$stage/summary.rpt
  report_clock_skew >> $::out_dir/$stage/summary.rpt
  report_design_area >> $::out_dir/$stage/summary.rpt
}
