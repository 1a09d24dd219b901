source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] fan_in.tcl]

# An RTL change confined to one unit's next-state logic is made on a released routed database: the
# logic in front of the unit's registers is taken from the revision's new netlist and put in place
# of the released one. This session reads the new netlist and writes that logic: every
# combinational cell in the fan-in of a data or enable pin of the unit's registers and clock gates, back to
# registers, ports and macro outputs, with each pin's net named by what drives it.
read_views
read_timing_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set unit $::env(FLOW_CHANGE_UNIT)

# the net's name for the other session: a register's or macro's output pin, a port, or a net
# of the logic itself
proc net_key {net cone_var} {
  upvar $cone_var cone
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $cone [$inst getName]]} {
      return [list net [$net getName]]
    }
    return [list pin [$inst getName] [[$iterm getMTerm] getName]]
  }
  error "net [$net getName] has no driver"
}

# registers of the unit and the pins whose logic changes
set registers {}
foreach inst [$block getInsts] {
  if {[string match $unit/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "no register of $unit in $netlist"
}
set data_pins {D DE GATE}

# the fan-in of those pins
set nets {}
foreach inst $registers {
  foreach pin $data_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set cone [fan_in $nets {apply {{inst} {return 0}}}]

# the logic's cells with their pins, then each register pin that it drives
file mkdir $out_dir/cones
set channel [open $out_dir/cones/cones.tcl w]
puts $channel "set change_cells {"
foreach name [lsort [dict keys $cone]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [net_key $net cone]
  }
  puts $channel "  [list [list $name [[$inst getMaster] getName] $pins]]"
}
puts $channel "}"
puts $channel "set change_registers {"
foreach inst $registers {
  set pins {}
  foreach pin $data_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $pin [net_key [$iterm getNet] cone]
    }
  }
  puts $channel "  [list [list [$inst getName] [[$inst getMaster] getName] $pins]]"
}
puts $channel "}"
puts $channel "set change_clocks {"
foreach inst $registers {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    puts $channel "  [list [list [$inst getName] [clock_source [$iterm getNet]]]]"
  }
}
puts $channel "}"
close $channel
puts "cones: [llength $registers] registers of $unit, [dict size $cone] cells in front of them"
write_db $out_dir/cones/$design.odb
