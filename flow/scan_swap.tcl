set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en to drive the scan enables"
}

# the scan twins have two more pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> cell]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$cell]
  if {$twin eq "NULL"} {
    error "no scan twin for $name ([$inst getName])"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# the scan data inputs stay open until the chains are stitched after global placement
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != 0} {
  error "$plain flops left without a scan twin"
}
puts "scan replacement: $swapped flops swapped to their scan twins, SCE on scan_en"
