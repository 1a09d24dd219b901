# buffers of the core reset port
# In cw100 the port's net reached its four loads through 18 buffers and inverters after placement
# and 41 after routing, mostly the weakest, and in shift mode the released reset then came 14.7 ns
# after the port at the far flops, against the bound of one 10 ns core period (run F6). The ECO
# stage gives the net its own buffers on the routed layout: a buf_16 at the port, one beside the
# core's synchronizer and its scan_mode select, and the branch to the fabric's synchronizer in
# steps of at most 450 um, all kept from later repairs.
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

set reset_port_cells {}
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $core_pins] \
  -location [pin_centre $core_pins] -buffer_name reset_port_core -net_name reset_port_core]
set core_buffer [get_full_name $buffer]
lappend reset_port_cells $core_buffer

# the fabric branch, from its load back towards the port
lassign [pin_centre $fabric_pins] fabric_x fabric_y
set port_box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {[$port_box yMin] / $dbu - 12.0}]
set length [expr {abs($port_x - $fabric_x) + abs($port_y - $fabric_y)}]
set steps [expr {max(1, int(ceil($length / 450.0)))}]
set load_pins [get_pins $fabric_pins]
for {set step 0} {$step < $steps} {incr step} {
  set share [expr {double($step) / $steps}]
  set x [expr {$fabric_x + ($port_x - $fabric_x) * $share}]
  set y [expr {$fabric_y + ($port_y - $fabric_y) * $share}]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins -location [list $x $y] \
    -buffer_name reset_port_fabric -net_name reset_port_fabric]
  lappend reset_port_cells [get_full_name $buffer]
  set load_pins [get_pins [get_full_name $buffer]/A]
}

# one buffer at the port drives both branches
set branch_pins [get_pins [list $core_buffer/A [lindex $reset_port_cells end]/A]]
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $branch_pins \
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
puts "reset: core reset port through [llength $reset_port_cells] buffers ([llength $stripped] taken out), fabric branch [format %.0f $length] um in $steps steps"
