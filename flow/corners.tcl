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

# Extraction with the kit's rules, the maximum set for the slow corner and the
# minimum set for the fast one, and the kit's via resistances, which the
# technology LEF leaves out. The sign-off command extracts the same way.
set rcx_rules [dict create \
  ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set via_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc set_via_resistances {} {
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} $::via_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc extract_corners {dir} {
  set_via_resistances
  file mkdir $dir
  dict for {corner rules} $::rcx_rules {
    if {![file exists $rules]} {
      error "no extraction rules at $rules"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $dir/$corner.spef
  }
}

proc read_corner_spefs {dir} {
  foreach corner [dict keys $::corner_libs] {
    read_spef -corner $corner $dir/$corner.spef
  }
}

# electrical misses at both corners, as counts
proc electrical_summary {stage label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set line "$label slew $slew cap $cap fanout $fanout"
  set channel [open $::out_dir/$stage/summary.rpt a]
  puts $channel $line
  close $channel
  puts "electrical: $line"
  return [expr {$slew + $cap + $fanout}]
}

# a stage after the clock tree opens the database of the stage before it with
# both corners' views and the constraints, which then time from the
# propagated clocks
proc open_timed_stage {from} {
  uplevel #0 [list read_db $::out_dir/$from/$::design.odb]
  uplevel #0 read_corner_views
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::sdc_file]
  uplevel #0 [list source $::platform_dir/setRC.tcl]
}
