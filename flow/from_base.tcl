source [file join [file dirname [info script]] settings.tcl]

# A revision other than base starts from the base revision's saved database
# after its power grid: outline, rows, tracks, pins, macros, blockages, taps
# and grid are read from that database's DEF into this revision's netlist,
# which the floorplan stage has linked and given its scan flops. Nothing of
# the floorplan is derived again. The stage ends by comparing every
# floorplan section of what it wrote with the base's, and fails on any
# difference.

if {![info exists ::env(FLOW_BASE)]} {
  error "FLOW_BASE, the base revision's build folder, is unset"
}
set base_def $::env(FLOW_BASE)/pdn/$design.def
if {![file exists $base_def]} {
  error "no base database at $base_def"
}

read_views
read_timing_views
read_db $out_dir/floorplan/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# DEF statements, each up to its closing semicolon
proc def_statements {lines} {
  set statements {}
  set current {}
  foreach line $lines {
    lappend current $line
    if {[regexp {;\s*$} $line]} {
      lappend statements [join $current \n]
      set current {}
    }
  }
  if {[llength $current]} {
    lappend statements [join $current \n]
  }
  return $statements
}

# the floorplan sections of a DEF: header lines, rows, tracks, vias, the
# components that are macros or taps, pins, blockages and special nets
proc floorplan_sections {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set result [dict create rows {} tracks {} components {}]
  set section {}
  set body {}
  foreach line $lines {
    if {$section eq {}} {
      if {[regexp {^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s} $line -> section]} {
        dict set result header_$section $line
        set body {}
      } elseif {[regexp {^DIEAREA\s} $line]} {
        dict set result diearea $line
      } elseif {[regexp {^ROW\s} $line]} {
        dict lappend result rows $line
      } elseif {[regexp {^TRACKS\s} $line]} {
        dict lappend result tracks $line
      }
      continue
    }
    if {[regexp "^END $section\\s*$" $line]} {
      switch $section {
        COMPONENTS {
          foreach statement [def_statements $body] {
            if {[regexp {^\s*-\s+\S+\s+(sky130_sram_\S+|sky130_fd_sc_hd__tapvpwrvgnd_1)\s} $statement]} {
              dict lappend result components $statement
            }
          }
        }
        NETS {}
        default {
          dict set result [string tolower $section] $body
        }
      }
      set section {}
      continue
    }
    lappend body $line
  }
  foreach key {diearea vias pins blockages specialnets} {
    if {![dict exists $result $key]} {
      error "$path has no [string toupper $key] section"
    }
  }
  return $result
}

set base [floorplan_sections $base_def]

# the base's floorplan as a DEF of its own, without its netlist
file mkdir $out_dir/pdn
set floorplan_def $out_dir/pdn/base_floorplan.def
set channel [open $floorplan_def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;"
puts $channel "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
puts $channel [dict get $base diearea]
puts $channel [join [dict get $base rows] \n]
puts $channel [join [dict get $base tracks] \n]
puts $channel [dict get $base header_VIAS]
puts $channel [join [dict get $base vias] \n]
puts $channel "END VIAS"
puts $channel "COMPONENTS [llength [dict get $base components]] ;"
puts $channel [join [dict get $base components] \n]
puts $channel "END COMPONENTS"
foreach {section key} {PINS pins BLOCKAGES blockages SPECIALNETS specialnets} {
  puts $channel [dict get $base header_$section]
  puts $channel [join [dict get $base $key] \n]
  puts $channel "END $section"
}
puts $channel "END DESIGN"
close $channel

# The reader only updates what the design already has, so the floorplan
# stage's rows and tracks go, and the taps, the supply nets and their pins
# are made first. Every macro is in the netlist under the base's name.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
set taps 0
foreach statement [dict get $base components] {
  if {[regexp {^\s*-\s+(\S+)\s+(sky130_fd_sc_hd__tapvpwrvgnd_1)\s} $statement -> name master]} {
    odb::dbInst_create $block [$db findMaster $master] $name
    incr taps
  }
}
foreach {name type} {VPWR POWER VGND GROUND} {
  if {[$block findNet $name] ne "NULL"} {
    error "the netlist already has a net $name"
  }
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}
read_def -floorplan_initialize $floorplan_def

source [file join [file dirname [info script]] supplies.tcl]
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

checkpoint pdn

# what was written against the base, section by section
set written [floorplan_sections $out_dir/pdn/$design.def]
set differ {}
foreach key {diearea rows tracks vias components pins blockages specialnets} {
  set count [llength [dict get $base $key]]
  set ours [dict get $written $key]
  set theirs [dict get $base $key]
  if {$key eq "components"} {
    # the netlist sets the order of the macros among the cells
    set ours [lsort $ours]
    set theirs [lsort $theirs]
  }
  if {$ours ne $theirs} {
    lappend differ $key
    puts [format "from_base: %-11s differs from the base (%d lines against %d)" $key [llength [dict get $written $key]] $count]
  } else {
    puts [format "from_base: %-11s equal to the base (%d lines)" $key $count]
  }
}
puts "from_base: $taps taps made from the base's list"
if {[llength $differ]} {
  file delete $out_dir/pdn/$design.odb
  error "the floorplan read from $base_def differs from it in: $differ"
}

# The channel above the delay table is held to 45% during this revision's global placement (the
# place stage removes the partial blockages after it). With the spare cells its detailed routing
# stopped at 1,098, 658, 631 and 548 violations there, where the repairs had filled it to 55%
# (runs K1 to K5); the base routes it without. Added after the comparison, so that the floorplan
# written stays the base's.
source [file join [file dirname [info script]] regions.tcl]
lassign [macro_box u_delay_table] channel_x0 - channel_x1 channel_y0
lassign [macro_box u_bank_0] - channel_y1 - -
create_blockage -region [list $channel_x0 [expr {$channel_y0 + $macro_halo}] $channel_x1 [expr {$channel_y1 - $macro_halo}]] \
  -max_density 45
write_db $out_dir/pdn/$design.odb
puts "from_base: the channel above the delay table held to 45% for global placement"
