source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_timed_stage cts
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/route $out_dir/lef
file delete -force $out_dir/route/summary.rpt

# SRAM antenna views
# The SRAM LEFs state no gate area, so nets into them would pass the antenna
# check while the GDS breaks the rule. Each input pin gets a gate area, in the
# database and in a run-time copy of the LEF that sign-off reads.
set sram_gate_area 0.06
foreach lef $sram_lefs {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA $sram_gate_area ;" text
  set channel [open $out_dir/lef/[file tail $lef] w]
  puts -nonewline $channel $text
  close $channel
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_gate_area
      }
    }
  }
}

# SRAM input diodes
# Every signal input of an SRAM gets a diode just outside the macro, next to
# its pin. The layout tool's antenna check read the bank 3 chip select net at
# a ratio of 108 on met3, where the sign-off read 433 against 400 (run R6),
# because it counted a far buffer's gate on the pin's met3 piece, so nets into
# the macros are protected at the pin rather than by that check. Revision cw
# routes without them: with its 509 diodes detailed routing still had 930
# violations after nine iterations, and its nets into the macros passed the
# sign-off's antenna check without diodes (run W1).
set revision [file tail $out_dir]
set diode_revisions {base}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$revision ni $diode_revisions || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
    if {$x <= [$box xMin]} {
      set x [expr {[$box xMin] - $offset}]
    } elseif {$x >= [$box xMax]} {
      set x [expr {[$box xMax] + $offset}]
    } elseif {$y <= [$box yMin]} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master "sram_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diodes
  }
}
if {$diodes > 0} {
  detailed_placement
  check_placement
}
puts "route: $diodes diodes at SRAM inputs"

# global route
# The adjustments leave room on met1 and met2 for pin access, which shortens
# detailed routing. They are set here and not before placement, because the
# placer reads them as congestion and spreads the cells. met1 keeps 70% of its
# tracks, not 55%: in the spine channels of the first signed-off layout the
# detailed router laid up to 56 horizontal met1 wires across a 27.6 um gcell
# (69% of its 81 tracks), where the global router had counted 45.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$route_allow_congestion} {
  global_route -congestion_report_file $out_dir/route/congestion.rpt -verbose -allow_congestion
} else {
  global_route -congestion_report_file $out_dir/route/congestion.rpt -verbose
}

estimate_parasitics -global_routing
timing_summary route global

# repair on global routes
# The case analysis on the scan ports is lifted for the electrical repair, as
# after the tree, so that the scan enable tree is repaired too. The margins
# cover the detailed wires and the antenna diodes still to come, which pushed
# nets at their limit on global routes past it.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 15
cell_area "route electrical repair"
read_sdc $sdc_file
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
cell_area "route setup repair"
repair_timing -hold -hold_margin 0.10
detailed_placement
cell_area "route hold repair"
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary route repaired

# antenna repair on global routes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
cell_area "route antenna repair"
check_placement

# decap and fill
# Decap and fill cells go in before detailed routing, since decap cells placed
# after it can break spacing to the wires. The gaps too narrow for decap get
# fill cells. They may abut the tie cells, whose padding is therefore cleared:
# fill cells have no nitride poly cut, and that of the decap cells meets the
# tie cell's lower one and lies clear of its upper one.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# detailed route
# met5 carries only the supply straps of the chip grid.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $out_dir/route/drc.rpt -verbose 1

check_placement
global_connect
cell_area "route detailed route"

# antenna and router checks
set antenna_nets [check_antennas -report_file $out_dir/route/antenna.rpt]
set markers [router_markers $out_dir/route/drc.rpt]
puts "route: $markers router violations, $antenna_nets antenna nets"

checkpoint route
write_verilog $out_dir/route/$design.v

# the stage fails, and its DEF is left for a look
if {$markers > 0 || $antenna_nets > 0} {
  error "routing left $markers router violations and $antenna_nets antenna nets"
}
