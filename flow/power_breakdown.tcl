# views of the sign-off's own power step
set folder $::env(POWER_SIGNOFF_DIR)
set out $::env(POWER_BREAKDOWN_OUT)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $folder/power
source ports.sdc
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# The annotation is read back from its own array, because the activity property
# prints the high probability to three places only.
proc annotated {pin} {
  set name [string map {/ .} [plain $pin]]
  if {![info exists ::so::activity($name)]} {
    error "no activity annotated on $name"
  }
  return $::so::activity($name)
}

# instance power, as the sign-off computed it
set channel [open $out/instances.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $channel [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $channel

# pin activity of macros, clock gates and registers
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set gates [get_cells -quiet -filter "ref_name =~ *sdlclkp*" *]
set registers [all_registers -cells]
set channel [open $out/pins.tsv w]
puts $channel "kind\tinstance\tcell\tpin\tdirection\tregister_clock\tdensity\tduty"
foreach {kind cells} [list macro $macros gate $gates register $registers] {
  foreach inst $cells {
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      lassign [annotated $pin] density duty
      puts $channel [join [list $kind [plain $inst] [get_property $inst ref_name] [get_property $pin lib_pin_name] \
        [get_property $pin direction] [get_property $pin is_register_clock] $density $duty] \t]
    }
  }
}
close $channel

# register clock pins alone
# Every data pin of a register keeps its high probability and gets no toggles, so a
# clock pin's when-conditions are weighed as before and only the clock pin's energy is left.
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} {
      continue
    }
    lassign [annotated $pin] density duty
    sta::set_power_pin_activity $pin 0 $duty
  }
}
set channel [open $out/register_clock.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  puts $channel [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $channel

# clock network, from the mode's own clocks
# The clocks are read only now, after every power figure above, because propagated
# clock slews would change the internal power that the sign-off computed without them.
read_sdc $folder/power/mode.sdc
set channel [open $out/clock_network.tsv w]
puts $channel "instance\tcell\tpin\tclocks\tloads"
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == input}] {
    lappend loads [plain $load]
  }
  set inst [$pin instance]
  puts $channel [join [list [plain $inst] [get_property $inst ref_name] [get_property $pin lib_pin_name] \
    [join [lsort [lmap clock $clocks {get_name $clock}]] ,] [join $loads " "]] \t]
}
close $channel

set channel [open $out/registers.tsv w]
puts $channel "instance\tcell\tclocks"
foreach inst [all_registers -cells] {
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  puts $channel [join [list [plain $inst] [get_property $inst ref_name] [join [lsort -unique $clocks] ,]] \t]
}
close $channel

foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock] [get_property $clock period]"
}
puts "BREAKDOWN DONE"
