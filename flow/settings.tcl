set design harpy_tfm
set out_dir $::env(FLOW_OUT)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set_thread_count $::env(FLOW_THREADS)

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lefs [list \
  $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# run-time copies of the typical SRAM views without their 0.04 ns pin slew limit
set sram_libs [glob -nocomplain $out_dir/lib/sky130_sram_*.lib]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
# and2_0 is kept out because its nitride poly cut, taller than its
# neighbours', broke the kit's npc.2 spacing rule beside decap and buffer cells
# in the first routed layout (35 markers in the sign-off DRC)
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# floorplan targets
set utilization 0.445
# the coherence-weighting revision fills the same outline, to at most this
set utilization_cw 0.48
set aspect 1.6

# The outline is set once, from the scan netlist of the base revision at
# three lanes (409,169 um2 of cells): 5,003 sites by 526 rows with the rows
# 5.44 um above the die edge. Both revisions use it, so the floorplan stage
# only reports the derivation for the netlist it reads.
set frozen_outline {sites 5003 rows 526 core_margin_y 5.44}
set macro_gap 60.0
# rows start on a multiple of the row height from the die origin
set core_margin_x 5.52
set core_margin_y 5.44

# sram top edges sit this far above a multiple of 6.9 um, where columns of these macros routed
set sram_grid 6.9
set sram_top_window {0.8 1.5}

proc on_sram_grid {top} {
  set residue [expr {fmod($top, $::sram_grid)}]
  expr {$residue >= [lindex $::sram_top_window 0] && $residue <= [lindex $::sram_top_window 1]}
}

# macro keep-outs
set macro_halo 4.0

# depth of the accumulation lanes' placement guides along their banks
set guide_depth 25.0

# routing
set signal_layers met1-met4
set clock_layers met3-met4

proc read_views {} {
  foreach lef [list $::tech_lef $::cell_lef {*}$::sram_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  read_liberty $::slow_lib
  if {[llength $::sram_libs] != 2} {
    error "expected two SRAM timing views in $::out_dir/lib, found [llength $::sram_libs]"
  }
  foreach lib $::sram_libs {
    read_liberty $lib
  }
}

proc checkpoint {stage} {
  file mkdir $::out_dir/$stage
  write_db $::out_dir/$stage/$::design.odb
  write_def $::out_dir/$stage/$::design.def
}

# routing
# The global router overflows in the two spine channels (8,698 tracks at the
# route stage of run L8, 5,945 of them above the spine), while detailed routing
# of the same placement finishes with no violation. Three floorplans that moved
# units out of the channels overflowed more, so the route stage takes the
# congested global routes and fails on any violation that detailed routing
# leaves instead.
set route_allow_congestion 1

# options that only the installed tool takes come from its own folder, when it has one
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
      uplevel #0 [list source $file]
      return 1
    }
  }
  return 0
}

# a step that only the installed tool's own commands can make
proc require_hook {name} {
  if {![run_hook $name]} {
    error "no hook $name.tcl in [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : {FLOW_HOOKS, which is unset}}]"
  }
}

# standard cells without taps, decap and fill, counted after each step that adds or sizes cells
proc cell_area {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL} || [regexp {__(decap|fill)_} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "area: %-28s %6d cells %9.0f um2" $label $cells $area]
}

# violations that a detailed route left, counted in its -output_drc report
proc router_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  return $markers
}
