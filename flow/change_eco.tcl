source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] fan_in.tcl]

# The change on the released routed database: the logic in front of the unit's registers, as the
# cones stage wrote it from the new netlist, replaces the released logic that serves only those
# registers. The registers, the scan chains, the clock and reset trees and every other cell stay
# where they are; the new cells are placed in the room that the old ones and the fill leave, their
# nets are routed, and the routed repair of the ECO stage follows.
set released $::env(FLOW_RELEASED)
set flow_dir [file dirname [file normalize [info script]]]
set unit $::env(FLOW_CHANGE_UNIT)
read_db $released/final/$design.odb
file mkdir $out_dir/lef
foreach lef [glob $released/lef/*.lef] {
  file copy -force $lef $out_dir/lef/
}
read_corner_views
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/eco
file delete -force $out_dir/eco/summary.rpt $out_dir/eco/drc.rpt
set_via_resistances
set block [ord::get_db_block]
set released_names [dict create]
foreach inst [$block getInsts] {
  dict set released_names [$inst getName] 1
}
source $out_dir/cones/cones.tcl

# the released registers of the unit, which must be the new netlist's
set data_pins {D DE GATE}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match $unit/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set registers [$inst getName] $inst
  }
}
if {[dict size $registers] != [llength $change_registers]} {
  error "the released database has [dict size $registers] registers of $unit, the new netlist [llength $change_registers]"
}
foreach entry $change_registers {
  if {![dict exists $registers [lindex $entry 0]]} {
    error "register [lindex $entry 0] of the new netlist is not in the released database"
  }
}

# the released logic that serves only those registers: the fan-in of their data and enable pins,
# without port buffers, then less every cell with a load outside it
proc port_buffer {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set nets {}
dict for {name inst} $registers {
  foreach pin $data_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set old [fan_in $nets port_buffer]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $old {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {[dict exists $old $load_name]} continue
        if {[dict exists $registers $load_name] && [[$load getMTerm] getName] in $data_pins} continue
        set outside 1
        break
      }
      if {$outside} {
        dict unset old $name
        set changed 1
        break
      }
    }
  }
}

# the nets of the new logic's inputs in the released database
proc released_net {key} {
  set block [ord::get_db_block]
  switch [lindex $key 0] {
    pin {
      set inst [$block findInst [lindex $key 1]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $key 1] in the released database"
      }
      set iterm [$inst findITerm [lindex $key 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin [lindex $key 1]/[lindex $key 2] is on no net in the released database"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $key 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $key 1] in the released database"
      }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [port_buffer $inst] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              return [$output getNet]
            }
          }
        }
      }
      return $net
    }
    net {
      set name "change_[string map {\\ {} [ _ ] _ / _ $ _ . _} [lindex $key 1]]"
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  error "net key not read: $key"
}

# every input of the new logic is looked up before the first cell changes
foreach entry $change_cells {
  foreach {pin key} [lindex $entry 2] {
    if {[lindex $key 0] ne "net"} {
      released_net $key
    }
  }
}
foreach entry $change_registers {
  foreach {pin key} [lindex $entry 2] {
    if {[lindex $key 0] ne "net"} {
      released_net $key
    }
  }
}

# the old logic goes, with the fill, and the edit is made with every other cell held in place
set touched [dict create]
set removed [dict size $old]
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(decap|fill)_} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
global_route -start_incremental
dict for {name inst} $old {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set count 0
set new_cells {}
foreach entry $change_cells {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master "change_$count"]
  incr count
  foreach {pin key} $pins {
    set net [released_net $key]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_cells $inst
}

# a register whose enable the new logic folds into its data keeps its released enable pin, held
# high by a tie cell of its own
set tie_net NULL
set tied {}
foreach entry $change_registers {
  lassign $entry name master_name pins
  set inst [dict get $registers $name]
  foreach pin $data_pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $pins $pin]} {
      if {$iterm eq "NULL"} {
        error "register $name has no pin $pin in the released database"
      }
      set net [released_net [dict get $pins $pin]]
    } elseif {$pin ne "DE" && $iterm ne "NULL"} {
      error "register $name has no $pin input in the new netlist"
    } elseif {$iterm ne "NULL"} {
      if {$tie_net eq "NULL"} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] "change_tie"]
        set tie_net [odb::dbNet_create $block change_tie_high]
        [$tie findITerm HI] connect $tie_net
        lappend new_cells $tie
      }
      set net $tie_net
      lappend tied $name
    } else {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}

# A register that the new netlist clocks from another source takes the clock net of the nearest
# register that the released database clocks from that source and whose clock arrives within
# 0.25 ns (half the sign-off's port skew limit) of the register's released arrival at ss; where none
# does, that of the one nearest in arrival. In the base the nearest of all was 0.69 ns early, and
# the sign-off's port skew failed on it (record of the loader's change, N8).
set sources [dict create]
set reclocked {}
set arrivals {}
proc clock_arrival {inst} {
  global arrivals
  if {[dict size $arrivals] == 0} {
    set file $::out_dir/eco/arrivals.tsv
    file delete -force $file
    if {[catch {exec env FLOW_ARRIVALS=$file [info nameofexecutable] -no_init -no_splash -exit \
        [file join $::flow_dir clock_arrivals.tcl] < /dev/null > $::out_dir/eco/arrivals.log 2>@1} message]} {
      puts [exec tail -20 $::out_dir/eco/arrivals.log]
      error "the session of the released clock arrivals failed: $message"
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign [split $line \t] name arrival
      dict set arrivals $name $arrival
    }
    close $channel
  }
  if {![dict exists $arrivals [$inst getName]]} {
    error "no released clock arrival for [$inst getName]"
  }
  return [dict get $arrivals [$inst getName]]
}
foreach entry $change_clocks {
  lassign $entry name source
  set inst [dict get $registers $name]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {[clock_source $net] eq $source} continue
  set released_arrival [clock_arrival $inst]
  lassign [$inst getLocation] x y
  set candidates {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isSequential]} continue
    set other_iterm [$other findITerm CLK]
    if {$other_iterm eq "NULL" || [$other_iterm getNet] eq "NULL"} continue
    set other_net [$other_iterm getNet]
    if {![dict exists $sources [$other_net getName]]} {
      dict set sources [$other_net getName] [clock_source $other_net]
    }
    if {[dict get $sources [$other_net getName]] ne $source} continue
    lassign [$other getLocation] other_x other_y
    lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other $other_net]
  }
  if {[llength $candidates] == 0} {
    error "no register of the released database is clocked from $source, which $name needs"
  }
  set best NULL
  set best_gap inf
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance other other_net
    set gap [expr {abs([clock_arrival $other] - $released_arrival)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $other_net
      set arrival [clock_arrival $other]
    }
    if {$gap <= 0.25} break
  }
  $iterm disconnect
  $iterm connect $best
  dict set touched [$net getName] 1
  dict set touched [$best getName] 1
  lappend reclocked "$name from [$best getName] (arrival [format %.3f $released_arrival] ns released, [format %.3f $arrival] ns there)"
}

# nets that the old logic alone drove or read are removed; one left without a driver is an error
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  } elseif {$drivers != 1} {
    error "net $name has $drivers drivers after the change"
  }
}

# each new cell starts at the middle of the pins that it joins, then is legalized
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($pass == 0 && [$other_inst getPlacementStatus] eq "NONE")} continue
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
    if {$pins > 0} {
      $inst setLocation [expr {round($sum_x / $pins)}] [expr {round($sum_y / $pins)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] joins no placed cell"
  }
}
# In the base the loader's control registers stand in the mouth of the channel above the delay table,
# where the west column meets it. New cells put at the middle of their pins and legalized crowd there:
# the first route left 1,099 router violations, 114 of them in one 13 um square (record of the
# loader's change, runs N6 and N7). There the global placer spreads the new cells from those places,
# with every released cell held, at a target density of 0.3 and with room made for routes.
set spread [dict create base {-incremental -density 0.3 -routability_driven}]
set revision [file tail [file normalize $out_dir]]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[dict exists $spread $revision]} {
  puts "change: new cells spread by global_placement [dict get $spread $revision]"
  global_placement {*}[dict get $spread $revision]
}
detailed_placement

# The new logic comes from the netlist unbuffered, with nets of up to a hundred loads, so its nets
# are repaired for limits and setup on placement estimates before routing; every other net and
# cell is kept as released.
set kept {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
foreach inst $held {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
detailed_placement
foreach object $kept {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend new_cells $inst
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "change: enable pins held high on [llength $tied] registers: [join $tied { }]"
puts "change: [llength $reclocked] registers clocked anew: [join $reclocked {, }]"
puts "change: $removed released cells of the logic in front of [dict size $registers] registers of $unit removed, [llength $new_cells] placed, [dict size $touched] nets to route"

set ::eco_rules [dict get $rcx_rules ss]
# At 10 ns the sign-off read the loader's bank write enable into bank 5's port gate at -0.011 ns,
# 0.058 ns below this stage's own reading, so the repair aims 0.10 ns above zero there.
set ::eco_setup_margin [expr {$::env(HARPY_GRADE) == 100 ? 0.10 : 0.05}]
set ::eco_hold_margin 0.05
set ::eco_rounds 8
set ::eco_all_gains [expr {$::env(HARPY_GRADE) == 100}]
set ::eco_route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/eco/drc.rpt]
detailed_route {*}$::eco_route_args
global_connect
extract_parasitics -for_timing -ext_model_file $::eco_rules
timing_summary eco "change routed"
cell_area "change routed"

# the routed repair, as in the ECO stage, with its limits 10% under the sign-off's
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition 0.45 [current_design]
set_max_capacitance 0.0234 [get_pins -hierarchical */u_sram/dout*]
electrical_summary eco "change routed"
require_hook routed_repair
cell_area "change repaired"
write_db $out_dir/eco/repaired.odb
electrical_summary eco "change repaired"
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $::eco_rules
timing_summary eco "change repaired"

# the fill again, and a last route of whatever the repair left
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_connect
detailed_route {*}$::eco_route_args
global_connect
cell_area "change filled"

# Where the route after the fill leaves violations, the change's own cells within 10 um of each are
# moved out of those windows, which are closed to placement while they move, and their nets are
# routed again; every released cell stays.
proc violation_windows {file margin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set windows {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  return $windows
}

set markers [router_markers $out_dir/eco/drc.rpt]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 2 && $markers > 0} {incr round} {
  set windows [violation_windows $out_dir/eco/drc.rpt 10.0]
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(decap|fill)_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  set blockages {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  set moving {}
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set inside 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 * $dbu && [$box xMin] < $x1 * $dbu && [$box yMax] > $y0 * $dbu && [$box yMin] < $y1 * $dbu} {
        set inside 1
        break
      }
    }
    if {$inside && ![dict exists $released_names [$inst getName]]} {
      lappend moving $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  global_connect
  puts "change: $markers router violations, [llength $moving] cells of the change moved out of [llength $windows] windows"
  detailed_route {*}$::eco_route_args
  global_connect
  set markers [router_markers $out_dir/eco/drc.rpt]
}
if {$round > 1} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  extract_parasitics -for_timing -ext_model_file $::eco_rules
  timing_summary eco "change moved"
}

set antenna_nets [check_antennas -report_file $out_dir/eco/antenna.rpt]
puts "change: $markers router violations, $antenna_nets antenna nets"
checkpoint eco
write_verilog $out_dir/eco/$design.v
if {$markers > 0 || $antenna_nets > 0} {
  error "the change left $markers router violations and $antenna_nets antenna nets"
}
