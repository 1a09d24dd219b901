# the combinational cells in the fan-in of the given nets, back to registers, macros and the cells for
# which the command given as stop returns 1
proc fan_in {nets stop} {
  set cells [dict create]
  set seen [dict create]
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [{*}$stop $inst]} continue
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cells
}

# what clocks a clock pin: a clock gate's name, "port NAME" for a clock port, or "cell NAME" for any
# other driver, found back through buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_} $master]} {
      return [list cell [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}
