source [file join [file dirname [info script]] settings.tcl]

# the block's abstract alone, in a session of its own, on the kit's technology
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) has no macro $design"
}

set channel [open $::env(VIEWS_PINS) w]
puts $channel [join {pin use direction layer x0_um y0_um x1_um y1_um} \t]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $channel [join [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \t]
    }
  }
}
close $channel
puts "views: [llength [$master getMTerms]] pins in the abstract, size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
