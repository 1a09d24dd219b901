source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# A change in metal on the base revision's routed database: spare cells and tie outputs are wired
# into the logic by the change's mapping, and only the nets that it touches are routed again. No
# cell is added, removed, moved or resized, fill included.
read_db $::env(FLOW_BASE)/final/$design.odb

# the base's run-time copies of the SRAM abstracts, with their antenna gate areas, serve the checks
file mkdir $out_dir/lef
foreach lef [glob $::env(FLOW_BASE)/lef/*.lef] {
  file copy -force $lef $out_dir/lef/
}
read_corner_views
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/eco
file delete -force $out_dir/eco/summary.rpt $out_dir/eco/drc.rpt
set_via_resistances

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the mapping: instance, pin and the net that the pin joins, given as a net's name, as "pin:" and
# the instance and pin whose net it is in the base, as "new:" and a name of the change's own, or as
# "-" to leave the pin open; every name is looked up before the first pin moves
set mapping [open $::env(FLOW_ECO_MAPPING)]
set lines [split [read $mapping] \n]
close $mapping
set changes {}
foreach line $lines {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    error "mapping line not read: $line"
  }
  lassign $fields inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the base's database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  if {[string match pin:* $net_name]} {
    set reference [string range $net_name 4 end]
    set slash [string last / $reference]
    set other [$block findInst [string range $reference 0 [expr {$slash - 1}]]]
    if {$other eq "NULL" || [$other findITerm [string range $reference [expr {$slash + 1}] end]] eq "NULL"} {
      error "no pin $reference in the base's database"
    }
    set net [[$other findITerm [string range $reference [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "pin $reference is on no net"
    }
    set net_name [$net getName]
  } elseif {$net_name ne "-" && ![string match new:* $net_name] && [$block findNet $net_name] eq "NULL"} {
    error "no net $net_name in the base's database"
  }
  lappend changes [list $inst $iterm $net_name]
}

# the wiring of the named nets from the NETS section of a DEF, as the DEF writer lays it out: a
# path of points on one layer, vias, and patches; a word that this reader does not know stops it.
# read_def cannot serve: read whole, the DEF would replace this database, in which every other
# net stands held as special wires, and read_def -incremental updates only the components and
# pins (tried on m1's routed change: the destroyed wire of a touched net stayed empty).
proc splice_routes {def names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $def]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "no NETS section in $def"
  }
  set encoder [odb::dbWireEncoder]
  set spliced 0
  foreach statement [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    if {![dict exists $names $name]} continue
    set words [regexp -all -inline {\S+} $statement]
    set routed [lsearch -exact $words ROUTED]
    if {$routed < 0} {
      error "net $name has no routed wiring in $def"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      error "net $name has wires already"
    }
    set wire [odb::dbWire_create $net]
    odb::dbWireEncoder_begin $encoder $wire
    set words [lrange $words [expr {$routed + 1}] end]
    set path 1
    set x {}
    set y {}
    while {[llength $words] > 0} {
      set words [lassign $words word]
      if {$path} {
        set layer [$tech findLayer $word]
        if {$layer eq "NULL"} {
          error "net $name: no layer $word in $def"
        }
        odb::dbWireEncoder_newPath $encoder $layer ROUTED
        set path 0
      } elseif {$word eq "NEW"} {
        set path 1
      } elseif {$word eq "("} {
        set close [lsearch -exact $words ")"]
        set point [lrange $words 0 [expr {$close - 1}]]
        set words [lrange $words [expr {$close + 1}] end]
        if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
        if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
        if {[llength $point] == 3} {
          odb::dbWireEncoder_addPoint $encoder $x $y [lindex $point 2]
        } elseif {[llength $point] == 2} {
          odb::dbWireEncoder_addPoint $encoder $x $y
        } else {
          error "net $name: point ( $point ) not read"
        }
      } elseif {$word eq "RECT"} {
        lassign $words open x1 y1 x2 y2 close
        if {$open ne "(" || $close ne ")"} {
          error "net $name: patch not read"
        }
        set words [lrange $words 6 end]
        odb::dbWireEncoder_addRect $encoder $x1 $y1 $x2 $y2
      } elseif {$word eq "+"} {
        break
      } elseif {[set via [$tech findVia $word]] ne "NULL"} {
        odb::dbWireEncoder_addTechVia $encoder $via
      } elseif {[set via [$block findVia $word]] ne "NULL"} {
        odb::dbWireEncoder_addVia $encoder $via
      } else {
        error "net $name: word $word of its wiring not read"
      }
    }
    odb::dbWireEncoder_end $encoder
    dict unset names $name
    incr spliced
  }
  if {[dict size $names] > 0} {
    error "no wiring in $def for [lrange [dict keys $names] 0 9]"
  }
  return $spliced
}

set touched [dict create]
set connected 0
foreach change $changes {
  lassign $change inst iterm net_name
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  if {$net_name eq "-"} continue
  if {[string match new:* $net_name]} {
    set net_name eco_m1_[string range $net_name 4 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
  } else {
    set net [$block findNet $net_name]
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] 1
  incr connected
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] on $net_name"
}

# the touched nets lose their wires and are routed again, the rest stay as they are
# a net left without pins (the open output of a tie cell, before it was used) goes
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
puts "eco: $emptied nets left without pins removed"
puts "eco: $connected pins connected, [dict size $touched] nets to route"

# The touched nets are routed in a session of its own, from this database as DEF, in which every
# other net is held as special wires; their wiring is then read back from the DEF that it writes.
# Where the held wires leave the router no track for the change's nets (violations left in its
# report), the held nets with a shape on its layer within 0.5 um of a violation are released
# (clock nets stay held) and routed again
# with the change's, in up to four rounds; the stage reports them.
proc route_change {touched} {
  write_def $::out_dir/eco/patched.def
  set channel [open $::out_dir/eco/touched.txt w]
  puts $channel [join [lsort [dict keys $touched]] \n]
  close $channel
  file delete -force $::out_dir/eco/changes.def $::out_dir/eco/drc.rpt
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit \
      [file join $::flow_dir metal_eco_route.tcl] < /dev/null > $::out_dir/eco/route.log 2>@1} message]} {
    puts [exec tail -20 $::out_dir/eco/route.log]
    error "the routing session of the change failed: $message"
  }
  puts [exec grep {^eco_route:} $::out_dir/eco/route.log]
  return [router_markers $::out_dir/eco/drc.rpt]
}

# held nets with a wire shape on the layer of a violation (a cut's: the metals on either side)
# within the margin of it, in the router's report; clock nets stay held
proc nets_at_violations {report touched margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cut_metals {mcon {li1 met1} via {met1 met2} via2 {met2 met3} via3 {met3 met4}}
  set windows {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set layers [expr {[dict exists $cut_metals $layer] ? [dict get $cut_metals $layer] : [list $layer]}]
      lappend windows [list $layers {*}[lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {expr {round($value * $dbu)}}]]
    }
  }
  close $channel
  set found [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]]
        || [$net getWire] eq "NULL"} continue
    odb::dbWireShapeItr_begin $iterator [$net getWire]
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set box [$shape getBox]
      foreach window $windows {
        lassign $window layers x0 y0 x1 y1
        if {$layer in $layers && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          dict set found [$net getName] 1
          break
        }
      }
      if {[dict exists $found [$net getName]]} break
    }
  }
  return [dict keys $found]
}

set flow_dir [file dirname [info script]]
set released {}
for {set round 1} {$round <= 4} {incr round} {
  set markers [route_change $touched]
  puts "eco: round $round, [dict size $touched] nets routed, $markers router violations"
  if {$markers == 0 || $round == 4} break
  set more [nets_at_violations $out_dir/eco/drc.rpt $touched 0.5]
  if {[llength $more] == 0} break
  foreach name $more {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set touched $name 1
    lappend released $name
  }
  puts "eco: round $round released [llength $more] held nets at the violations: [lsort $more]"
}
puts "eco: [llength $released] held nets released in all, [dict size $touched] nets routed"
set spliced [splice_routes $out_dir/eco/changes.def $touched]
puts "eco: wiring of $spliced nets read back from the routing session"

# the base layers stand as they were
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set removed [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
puts "eco: $changed cells added, moved or resized, $removed removed"

extract_parasitics -for_timing -ext_model_file [dict get $rcx_rules ss]
timing_summary eco metal
electrical_summary eco metal
set antenna_nets [check_antennas -report_file $out_dir/eco/antenna.rpt]
set markers [router_markers $out_dir/eco/drc.rpt]
puts "eco: $markers router violations, $antenna_nets antenna nets"
checkpoint eco
write_verilog $out_dir/eco/$design.v
if {$changed > 0 || $removed != 0 || $markers > 0 || $antenna_nets > 0} {
  error "the change in metal left $changed cells changed, $removed removed, $markers router violations and $antenna_nets antenna nets"
}
