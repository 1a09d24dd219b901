source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_corners.tcl]

read_db $out_dir/final/$design.odb
set block [ord::get_db_block]
file mkdir $views_dir

# abstract
# Every layer that the block uses is blocked over the whole die, because the
# cells and the routing leave no track of met1 to met4 that the chip could
# use. The met5 straps stay as the supply pins.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# netlists
write_verilog $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v

# parasitics
extract_corners $views_dir/spef

# pin order
# Each pin lies on one die edge. North and south are counted from west to
# east, west and east from south to north.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes [$bterm getBPins]
  if {[llength $shapes] != 1} {
    error "port [$bterm getName] has [llength $shapes] pins"
  }
  set boxes [[lindex $shapes 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } else {
    error "port [$bterm getName] is on no die edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set channel [open $views_dir/${design}_pins.csv w]
puts $channel "pin,edge,order,layer,x_um,y_um"
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin - - name layer x y
    incr order
    puts $channel [format "%s,%s,%d,%s,%.3f,%.3f" $name $edge $order $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "views: $order pins on the $edge edge"
}
close $channel
