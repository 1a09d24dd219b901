source [file join [file dirname [info script]] settings.tcl]

# Routing of a change in metal alone, in a session of its own from the patched DEF (from the
# database, the change of a net to special crashed the router): every net that the change did
# not touch becomes a special net whose shapes are its routed shapes, so that the detailed
# router routes the touched nets around them and moves none of their wires. The calling stage
# reads the touched nets' wiring back from the DEF that this session writes.
read_lef $tech_lef
read_lef $cell_lef
foreach lef [glob $out_dir/lef/*.lef] {
  read_lef $lef
}
read_def $out_dir/eco/patched.def
set block [ord::get_db_block]

set channel [open $out_dir/eco/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# The global router counts only large obstructions against its capacity, so the touched nets are
# laid out among the global routes of every net, before the others are held: their guides then
# go where tracks are free.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -allow_congestion

set held 0
set held_nets {}
set shapes 0
set unrouted {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco_route: $held nets held as special wires with $shapes shapes, [dict size $touched] nets to route"
if {[llength $unrouted] > 0} {
  error "nets with pins but no wires in the base besides the touched ones: [lrange $unrouted 0 9]"
}

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/eco/drc.rpt -verbose 1
# only the routed nets' wiring is read from the DEF, and some held shapes (the router's small
# patches) cannot be written as special wires, so the held shapes go first
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $out_dir/eco/changes.def
