# buffers of the core reset port
# In cw100 the port's net reached its four loads through 18 buffers and inverters after placement
# and 41 after routing, mostly the weakest, and in shift mode the released reset then came 14.7 ns
# after the port at the far flops, against the bound of one 10 ns core period (run F6). The ECO
# stage gives the net its own buffers on the routed layout: a buf_16 at the port and branches to the
# core's synchronizer with its scan_mode select and to the fabric's synchronizer, each in steps of at
# most 450 um, all kept from later repairs but for a repeater in the fill where a step's wire reads
# over the slew target at the end of the stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_rst_n] getNet]

# the port's loads, through the buffers and inverter pairs that placement put in
set loads {}
set stripped {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
      lappend stripped $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[regexp {__(clk)?buf_[0-9]+$} $master]} {
      lappend stripped $inst
      lappend pending [list [[$inst findITerm X] getNet] $inverted]
    } elseif {$inverted} {
      error "[$inst getName] takes the core reset port's net inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $stripped {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# core and fabric loads
set core_pins {}
set fabric_pins {}
foreach iterm $loads {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[string match u_cdc/* $name]} {
    lappend fabric_pins $name
  } else {
    lappend core_pins $name
  }
}
if {[llength $core_pins] != 3 || [llength $fabric_pins] != 1} {
  error "the core reset port drives [llength $core_pins] core and [llength $fabric_pins] fabric loads, 3 and 1 expected"
}

proc pin_centre {names} {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $::dbu}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $::dbu}]
}

set port_box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {[$port_box yMin] / $dbu - 12.0}]

# a branch from its loads back towards the port, a buf_8 at the loads and then every 450 um at most
proc reset_branch {names label} {
  lassign [pin_centre $names] load_x load_y
  set length [expr {abs($::port_x - $load_x) + abs($::port_y - $load_y)}]
  set steps [expr {max(1, int(ceil($length / 450.0)))}]
  set load_pins [get_pins $names]
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set x [expr {$load_x + ($::port_x - $load_x) * $share}]
    set y [expr {$load_y + ($::port_y - $load_y) * $share}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins -location [list $x $y] \
      -buffer_name $label -net_name $label]
    lappend ::reset_port_cells [get_full_name $buffer]
    set load_pins [get_pins [get_full_name $buffer]/A]
  }
  puts [format "reset: %s branch to %d pins, %.0f um in %d steps" $label [llength $names] $length $steps]
  return [get_full_name $buffer]
}

# The core's loads are the synchronizer's two stages and the scan_mode select of its output. Placement
# can part the stages (1.1 mm in run Q1, where one buffer between them left a 0.87 ns slew at both
# ends and the released reset 0.03 ns late in shift mode), so loads over 300 um apart get branches
# of their own.
set groups {}
foreach name $core_pins {
  lassign [pin_centre [list $name]] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($x - $group_x) + abs($y - $group_y) <= 300.0} {
      lset groups $index 2 [concat $members [list $name]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $name]]
  }
}

set reset_port_cells {}
set heads {}
foreach group $groups {
  lappend heads [reset_branch [lindex $group 2] reset_port_core]
}
lappend heads [reset_branch $fabric_pins reset_port_fabric]

# one buffer at the port drives every branch
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [get_pins [lmap head $heads {string cat $head /A}]] \
  -location [list $port_x $port_y] -buffer_name reset_port -net_name reset_port]
lappend reset_port_cells [get_full_name $buffer]

foreach name $reset_port_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "reset: core reset port through [llength $reset_port_cells] buffers ([llength $stripped] taken out), [llength $groups] core branches"
