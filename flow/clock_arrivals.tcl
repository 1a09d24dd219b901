source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The clock arrival at ss at the clock pin of every register of the released routed database, in a
# session of its own so that the extraction that it needs leaves the change stage's session as it
# was: written to the file named by FLOW_ARRIVALS, a register's name and its arrival in ns a line.
read_db $::env(FLOW_RELEASED)/final/$design.odb
read_corner_views
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_via_resistances
extract_parasitics -for_timing -ext_model_file [dict get $rcx_rules ss]
set channel [open $::env(FLOW_ARRIVALS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no clock pin on [$inst getName] for timing"
  }
  puts $channel "[$inst getName]\t[get_property $pin arrival_max_rise]"
  incr count
}
close $channel
puts "arrivals: $count registers"
