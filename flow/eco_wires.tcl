source [file join [file dirname [info script]] eco.tcl]

# repeaters on the wires left over the slew target
# A pin that the routed repair leaves over its slew target, at the end of a wire of 200 um or more
# from its driver, gets repeaters spaced evenly along the wire, one for every 400 um, and the
# touched wires are routed again, for up to three rounds. In run W8 the repair left a lane's gate
# 1,000 um east of its lane on a 1,150 um wire (0.76 ns), and a bank data input 280 um from its
# driver that the sign-off read at 0.59 ns, since it could not place a repeater in the crowded rows
# along the wire. A pin near its driver is left to the repair, since a repeater cannot help there.
# Only this revision takes the step, so the base's layout is as it was.
set block [ord::get_db_block]
set repeaters 0
for {set round 1} {$round <= 3} {incr round} {
  set_max_transition 0.45 [current_design]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  extract_parasitics -for_timing -ext_model_file $::eco_rules
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set slew_report [sta::redirect_string_end]
  set wires {}
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0}]
    if {$length < 200} {
      puts "eco: $name is [format %.0f $length] um from its driver, left as it is"
      continue
    }
    lappend wires [list $pin $length $driver_x $driver_y $load_x $load_y]
  }
  puts "eco: round $round, [llength $wires] long wires over the slew target"
  if {![llength $wires]} break

  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set touched {}
  foreach wire $wires {
    lassign $wire pin length driver_x driver_y load_x load_y
    lappend touched [[[sta::sta_to_db_pin $pin] getNet] getName]
    set count [expr {max(1, int(ceil($length / 400.0)) - 1)}]
    for {set k $count} {$k >= 1} {incr k -1} {
      set x [expr {($driver_x + ($load_x - $driver_x) * $k / ($count + 1.0)) / 1000.0}]
      set y [expr {($driver_y + ($load_y - $driver_y) * $k / ($count + 1.0)) / 1000.0}]
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin -location [list $x $y] \
        -buffer_name eco_wire -net_name eco_wire]
      puts "eco: buffer [get_full_name $buffer] at [format "%.1f %.1f" $x $y] on a [format %.0f $length] um wire"
      set pin [get_pins [get_full_name $buffer]/A]
      incr repeaters
    }
  }

  # the placer keeps legal cells where they are, but for those that give way to a repeater
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [expr {![dict exists $before $name]}]
    if {!$new && [dict get $before $name] eq [$inst getLocation]} continue
    if {!$new} {
      incr moved
    }
    foreach member [$inst getITerms] {
      set net [$member getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  puts "eco: $moved cells gave way to the repeaters"
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  global_connect
  detailed_route {*}$::eco_route_args
  global_connect
}

if {$repeaters} {
  cell_area "eco wires"
  electrical_summary eco wires
  read_sdc $sdc_file
  extract_parasitics -for_timing -ext_model_file $::eco_rules
  timing_summary eco wires
  set antenna_nets [check_antennas -report_file $out_dir/eco/antenna.rpt]
  set markers [router_markers $out_dir/eco/drc.rpt]
  puts "eco: $repeaters repeaters, $markers router violations, $antenna_nets antenna nets"
  checkpoint eco
  write_verilog $out_dir/eco/$design.v
  if {$markers > 0 || $antenna_nets > 0} {
    error "the repeaters left $markers router violations and $antenna_nets antenna nets"
  }
}
