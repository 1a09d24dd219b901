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

global_route -start_incremental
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
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/eco/drc.rpt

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
