source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ECO on the routed database
# The routed timing and electrical misses are read on the kit's extraction, as
# the sign-off command reads them, and repaired on the routed database: each
# round resizes and buffers, routes the touched nets again and extracts again.
# The repair round itself is the layout tool's own command, in the hook
# routed_repair, which reads the variables set here. The maximum rules serve
# both corners in this stage; the final stage reads the fast corner on the
# minimum rules.
open_timed_stage route
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/eco
file delete -force $out_dir/eco/summary.rpt $out_dir/eco/drc.rpt
set_via_resistances
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set ::eco_rules [dict get $rcx_rules ss]
set ::eco_setup_margin 0.05
set ::eco_hold_margin 0.05
set ::eco_rounds 8
# at 10 ns the repair may also take narrow gains and move the clocks of late registers, which took
# run Q1's routed miss from -0.301 to -0.244 ns on the same database
set ::eco_all_gains [expr {$::env(HARPY_GRADE) == 100}]
set ::eco_route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/eco/drc.rpt]

extract_parasitics -for_timing -ext_model_file $::eco_rules
timing_summary eco routed

# The scan enable and mode nets are repaired as in the earlier stages, and
# their limits count, as the sign-off reads them, so the case analysis is
# lifted for the repair and the electrical counts.
unset_case_analysis [get_ports {scan_en scan_mode}]
electrical_summary eco routed
cell_area "eco routed"

# The reset tree stays as built, but for a branch whose routed wire comes within 10% of the slew
# limit: that branch and its buffers alone are freed for the routed repair. Freeing the whole tree
# let the repair buffer every branch against crosstalk, which lost 6.5 ns of recovery slack.
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match core_reset_net_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max_rise] > 0.45} {
      $net setDoNotTouch 0
      foreach member [$net getITerms] {
        [$member getInst] setDoNotTouch 0
      }
      incr freed
      break
    }
  }
}
puts "eco: $freed reset tree branches freed for repair"

# The repair aims 10% under the slew limit: the sign-off's own extraction read a bank data input
# at 0.516 ns that this stage had read within 0.5 ns (run L8), and four pins at up to 0.513 ns that
# it had read within 0.47 ns (run R5).
set_max_transition 0.45 [current_design]
# The SRAM outputs are held 15% under their capacitance limit, for the same reason: the sign-off
# read a transmit table output at 28.97 fF, over its 27.56 fF, that this stage read at 25.7 fF
# (run K5).
set_max_capacitance 0.0234 [get_pins -hierarchical */u_sram/dout*]
# In cw100 the repair takes its buffers into rows cleared of decap and fill, which are laid again
# after it: with the fill in place, legalizing its first 148 buffers moved cells by up to 122 um,
# which took the wires of 2,434 nets, and the repair undid itself (run F5).
if {[info exists ::env(FLOW_SLEW_EXTRACTOR)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(decap|fill)_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # the core reset port's own buffers, placed with every other cell held where it stands, and the
  # port's net and the new ones routed
  global_route -start_incremental
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  source [file join [file dirname [info script]] reset_port.tcl]
  detailed_placement
  foreach name $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [concat [list $port_net] [lmap name $reset_port_cells {[[[ord::get_db_block] findInst $name] findITerm X] getNet}]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::eco_route_args
  global_connect
}
require_hook routed_repair
if {[info exists ::env(FLOW_SLEW_EXTRACTOR)]} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  global_connect
}
cell_area "eco repaired"
electrical_summary eco repaired
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $::eco_rules
timing_summary eco repaired

# repeaters on the wires left over the slew target
# A pin that the routed repair leaves over its slew target, at the end of a wire of 200 um or more
# from its driver, gets repeaters spaced evenly along the wire, one for every 400 um, and the
# touched wires are routed again, for up to three rounds. In run W8 the repair left a lane's gate
# 1,000 um east of its lane on a 1,150 um wire (0.76 ns), and a bank data input 280 um from its
# driver that the sign-off read at 0.59 ns, since it could not place a repeater in the crowded rows
# along the wire. A pin near its driver is left to the repair, since a repeater cannot help there.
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
    # the clock trees keep their own buffers and balance
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      puts "eco: $name is on a clock tree, left as it is"
      continue
    }
    if {[[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
      puts "eco: $name is on a net kept as built, left as it is"
      continue
    }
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
  # At 10 ns the long wires are left to the repeaters in the fill below, which move no cell: a
  # repeater of this step on a 1,107 um wire beside the north banks moved 360 cells and took the
  # setup slack from +0.032 to -1.115 ns, which the repair brought back only to -0.287 ns (run Q3).
  if {$::env(HARPY_GRADE) == 100 && [llength $wires]} {
    puts "eco: [llength $wires] long wires left to the repeaters in the fill"
    set wires {}
  }

  # An SRAM whose data inputs still miss setup, while the paths from its outputs have 2 ns to spare
  # and its inputs 0.2 ns of hold at the fast corner, gets its clock later by a buffer at its clock
  # pin. The partial sums' write data came round the macro 0.13 ns late in run K6, with 4.8 ns to
  # spare on its read data.
  set late_clocks {}
  if {$round == 1} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      set inputs [get_pins $name/din*]
      set capture_path [find_timing_paths -to $inputs -path_delay max -corner ss -group_path_count 1]
      if {![llength $capture_path] || [get_property $capture_path slack] >= 0} continue
      set launch_path [find_timing_paths -through [get_pins $name/dout*] -path_delay max -corner ss -group_path_count 1]
      set hold_path [find_timing_paths -to [get_pins $name/*] -path_delay min -corner ff -group_path_count 1]
      if {[get_property $launch_path slack] < 2.0 || [get_property $hold_path slack] < 0.2} continue
      puts "eco: $name misses setup at its inputs by [format %.3f [expr {-[get_property $capture_path slack]}]] ns, its clock is delayed"
      lappend late_clocks [get_pins $name/clk0]
    }
  }

  # A clock leaf whose register clock pins see more than 0.23 ns of slew here is split, a clkbuf_8 at
  # the middle of the sinks on each side of its driver. The sign-off holds clock slew to 0.15 ns at
  # the typical corner, and read 0.166 ns on a leaf of the configuration copy that runs 450 um along
  # the channel above the spine, which this stage read at 0.256 ns (run K7), so 0.23 ns here is its
  # limit. At 0.21 ns eight leaves were split and the cells that gave way cost 0.7 ns of setup (K8).
  set split_leaves {}
  if {$round == 1} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
      set worst 0.0
      set sinks {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        # only the register clock pins of a leaf count, as the sign-off counts them
        if {[string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]
            || [string match sky130_fd_sc_hd__*lclkp_* [[[$iterm getInst] getMaster] getName]]
            || [[[$iterm getInst] getMaster] isBlock]} {
          set leaf 0
          break
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        lappend sinks $iterm
      }
      if {$leaf && $worst > 0.23 && [llength $sinks] >= 4} {
        puts "eco: clock leaf [$net getName] reaches [format %.3f $worst] ns of slew at [llength $sinks] sinks, split"
        lappend split_leaves [list $net $driver $sinks]
      }
    }
  }
  if {![llength $wires] && ![llength $late_clocks] && ![llength $split_leaves]} break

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
  foreach leaf $split_leaves {
    lassign $leaf net driver sinks
    lappend touched [$net getName]
    lassign [$driver getAvgXY] found driver_x driver_y
    # the sinks are parted on either side of the driver along the axis on which they spread most: a
    # leaf of run V1 ran north and south of its driver, with every sink a few um east of it, and
    # its one buffer in the middle met neither the slew nor the setup target
    set low_x inf
    set high_x -inf
    set low_y inf
    set high_y -inf
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set low_x [expr {min($low_x, $x)}]
      set high_x [expr {max($high_x, $x)}]
      set low_y [expr {min($low_y, $y)}]
      set high_y [expr {max($high_y, $y)}]
    }
    set across [expr {$high_y - $low_y > $high_x - $low_x}]
    set sides [dict create low {} high {}]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {$across} {
        dict lappend sides [expr {$y < $driver_y ? "low" : "high"}] $iterm
      } else {
        dict lappend sides [expr {$x < $driver_x ? "low" : "high"}] $iterm
      }
    }
    dict for {side members} $sides {
      if {[llength $members] < 2} continue
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {$sum_x / [llength $members] / 1000.0}]
      set y [expr {$sum_y / [llength $members] / 1000.0}]
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name eco_leaf -net_name eco_leaf]
      lappend touched [[[sta::sta_to_db_pin [get_pins [get_full_name $buffer]/X]] getNet] getName]
      puts "eco: clock buffer [get_full_name $buffer] at [format "%.1f %.1f" $x $y] for [llength $members] sinks"
      incr repeaters
    }
  }
  foreach pin $late_clocks {
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_clock -net_name eco_clock]
    lappend touched [[[sta::sta_to_db_pin [get_pins [get_full_name $buffer]/X]] getNet] getName]
    puts "eco: clock buffer [get_full_name $buffer] ahead of [get_full_name $pin]"
    incr repeaters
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
}

# A split clock leaf launches its registers later by its buffer. Where the repeaters leave setup or
# hold missed, the routed repair runs again on the wires as they now lie (run V1: a leaf of 12
# registers split 0.5 ns later, -0.344 ns into the adder tree).
if {$repeaters && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_max_transition 0.45 [current_design]
  set_max_capacitance 0.0234 [get_pins -hierarchical */u_sram/dout*]
  require_hook routed_repair
  cell_area "eco wires repaired"
  electrical_summary eco "wires repaired"
  read_sdc $sdc_file
  extract_parasitics -for_timing -ext_model_file $::eco_rules
  timing_summary eco "wires repaired"
}

# This stage reads the slew at the end of a long wire up to a fifth under the sign-off: 0.429 ns
# against 0.519 ns at a pin 1,115 um from its driver, on a wire that ran 720 um in met1 (run V2). A
# pin 1,000 um or more from its driver and over 0.40 ns here gets one repeater, placed below with
# the bank clusters in the decap and fill within 10 um of the wire's own route, where the longer of
# its two parts is shortest, so that no cell moves and both parts can take the freed tracks again.
# Repeaters placed by the legalizer on such wires landed up to 140 um off in the crowded rows
# beside the spine (run V3), a repair of the whole layout to 0.40 ns left nine pins over the limit
# (run V4), the wire routed again at twice the width and spacing read 0.593 ns (run V5), and
# repeaters in the fill off the route, nearest the middle or the balance of the straight line or
# two to a wire, left parts of 0.504 ns (V6), 1.06 ns (V7) and 0.647 ns (V8), routed round the
# crowded rows.
#
# The cause is the extractor. The sign-off reads the wires on OpenRCX, which on V9's routed layout
# gave 3% more resistance and 6% less capacitance net for net than this stage's extraction, with the
# couplings kept apart; read by the same timer, its file gave the sign-off's slews. Where FLOW_SLEW_EXTRACTOR
# names it (revision cw100), the routed wires are extracted by it here and read as the sign-off
# reads them, and every pin over the repair's target of 0.45 ns at the end of a wire of 300 um or
# more gets its repeater. The revisions released before keep the rule above, so that their layouts
# stay as released.
unset_case_analysis [get_ports {scan_en scan_mode}]
if {[info exists ::env(FLOW_SLEW_EXTRACTOR)]} {
  write_def $out_dir/eco/slew_reading.def
  exec env SLEW_DEF=$out_dir/eco/slew_reading.def SLEW_SPEF=$out_dir/eco/slew_reading.spef \
    $::env(FLOW_SLEW_EXTRACTOR) -no_init -no_splash -exit [file join [file dirname [info script]] slew_spef.tcl] \
    > $out_dir/eco/slew_reading.log 2>@1
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $out_dir/eco/slew_reading.spef
  }
  set far_slew 0.45
  set far_reach 300000
} else {
  set far_slew 0.40
  set far_reach 1000000
}
set_max_transition $far_slew [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_report [sta::redirect_string_end]
read_sdc $sdc_file
set far_pins {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {[[$iterm getNet] getSigType] eq "CLOCK" || $driver eq "NULL"} continue
  # The nets kept as built stay so here too, but at 10 ns for the reset port's own branches, whose
  # buffers the legalizer could set far apart: a step's wire ran 929 um and read 0.535 ns in the
  # sign-off (run Q4).
  if {[[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
    if {$::env(HARPY_GRADE) != 100 || ![string match reset_port* [[$iterm getNet] getName]]} continue
  }
  lassign [$iterm getAvgXY] found load_x load_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  # a wire that went round the crowded rows is as long as its route (run F5: 1.46 ns on a wire
  # whose ends lay 187 um apart)
  if {[info exists ::env(FLOW_SLEW_EXTRACTOR)] && [[$iterm getNet] getWire] ne "NULL"} {
    set reach [expr {max($reach, [[[$iterm getNet] getWire] getLength])}]
  }
  if {$reach >= $far_reach} {
    lappend far_pins [list $name [get_property $pin slew_max] $driver_x $driver_y $load_x $load_y]
  } elseif {[info exists ::env(FLOW_SLEW_EXTRACTOR)]} {
    puts [format "eco: %s read %.3f ns on %.0f um of wire, left to the sign-off's limit" $name \
      [get_property $pin slew_max] [expr {$reach / 1000.0}]]
  }
}
if {[info exists ::env(FLOW_SLEW_EXTRACTOR)]} {
  extract_parasitics -for_timing -ext_model_file $::eco_rules
}

# spare clusters beside the register banks, in place of decap and fill, and the routes of their ties
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] bank_spares.tcl]
global_route -start_incremental
place_bank_spares $out_dir/place/spares.tsv $out_dir/eco/spares.tsv
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach far $far_pins {
  lassign $far name slew driver_x driver_y load_x load_y
  set rows [dict create]
  foreach run [spare_fill_runs] {
    dict lappend rows [lindex $run 2] $run
  }
  set width [[[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]

  # points every 10 um along the wire's own shapes, whose tracks its two parts can take again
  set points {}
  odb::dbWireShapeItr_begin $iterator [$net getWire]
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} continue
    set box [$shape getBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x 10000} {
      lappend points [list $x $middle_y]
    }
    for {set y [$box yMin]} {$y <= [$box yMax]} {incr y 10000} {
      lappend points [list $middle_x $y]
    }
  }

  # At 10 ns a wire with no fill along its middle, where the best place leaves 90% of it on one
  # side, gets a buf_16 in the fill nearest its driver instead: run Q4's repeater on a 741 um wire
  # along the north edge landed beside its load and read 0.527 ns at its own input.
  set repeater_cell sky130_fd_sc_hd__buf_8
  set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  foreach pass {middle driver} {
    if {$pass eq "driver"} {
      if {$::env(HARPY_GRADE) != 100 || $best_reach < 0.9 * $length} break
      set repeater_cell sky130_fd_sc_hd__buf_16
      set width [[[ord::get_db] findMaster $repeater_cell] getWidth]
    }
    set best {}
    set best_reach inf
    foreach point $points {
      lassign $point point_x point_y
      dict for {row_y runs} $rows {
        if {abs($row_y - $point_y) > 10000} continue
        foreach run $runs {
          lassign $run x0 x1 y orient
          if {$x1 - $x0 < $width || $x1 < $point_x - 10000 || $x0 > $point_x + 10000} continue
          set x [expr {min(max($point_x - $width / 2, $x0), $x1 - $width)}]
          set x [expr {$x0 + (($x - $x0) / $site) * $site}]
          if {$pass eq "middle"} {
            set reach [expr {max(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
          } else {
            set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
          }
          if {$reach < $best_reach} {
            set best_reach $reach
            set best [list $x $y $orient]
          }
        }
      }
    }
    if {![llength $best]} {
      error "no room in the fill for a repeater on the wire to $name"
    }
  }
  lassign $best x y orient
  foreach inst [$block getInsts] {
    if {![regexp $::spare_fill_masters [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $inst
    }
  }
  set pin [get_pins $name]
  set load [[sta::sta_to_db_pin $pin] getInst]
  set kept [expr {[$net isDoNotTouch] || [$load isDoNotTouch]}]
  set load_kept [$load isDoNotTouch]
  $net setDoNotTouch 0
  $load setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_far -net_name eco_far]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$kept} {
    $net setDoNotTouch 1
    $load setDoNotTouch $load_kept
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  foreach wire [list [$net getWire] [[[$inst findITerm X] getNet] getWire]] {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set where [expr {$repeater_cell eq "sky130_fd_sc_hd__buf_8" ? "at most %.0f um from either end" : "a buf_16 %.0f um from the driver"}]
  puts [format "eco: %s read %.3f ns, %.0f um from its driver; repeater %s at %.1f %.1f, $where" \
    $name $slew [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0}] [$inst getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [expr {$best_reach / 1000.0}]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -end_incremental
global_connect
detailed_route {*}$::eco_route_args
global_connect
cell_area "eco bank spares"

set antenna_nets [check_antennas -report_file $out_dir/eco/antenna.rpt]
set markers [router_markers $out_dir/eco/drc.rpt]
puts "eco: $repeaters repeaters, $markers router violations, $antenna_nets antenna nets"
checkpoint eco
write_verilog $out_dir/eco/$design.v
if {$markers > 0 || $antenna_nets > 0} {
  error "the ECO left $markers router violations and $antenna_nets antenna nets"
}
