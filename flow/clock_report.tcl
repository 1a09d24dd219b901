source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# one corner a session, as the sign-off times them
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
read_db $out_dir/$stage/$design.odb
read_liberty [dict get $corner_libs $corner]
foreach lib $sram_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[file exists $out_dir/$stage/$corner.spef]} {
  read_spef $out_dir/$stage/$corner.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# clock arrival and slew at every register and macro clock pin, late edge with its derate
set channel [open $out_dir/$stage/clocks_$corner.tsv w]
puts $channel "item\tcorner\tsinks\tmean_ns\tmin_ns\tmax_ns\tspread_ns\tworst_slew_ps\tdepth"
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no clock pins on $clock"
  }
  lassign [spread $arrivals] mean low high
  set line [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f\t" $clock $corner [llength $arrivals] \
    $mean $low $high [expr {$high - $low}] [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
  puts $channel $line
  puts "clock: [string map {\t { }} $line]"
}

# released core reset, from the synchronizer's output to every reset pin, with the buffers passed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_core_reset/stage_2*} [$inst getName]]} {
    set start [get_property [get_pins [$inst getName]/Q] arrival_max_rise]
  }
}
set root [core_reset_net 1]
set arrivals {}
set depths {}
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_[0-9]+$} $master]} {
      lappend pending [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lappend arrivals [expr {[get_property [get_pins $name] arrival_max_rise] - $start}]
    lappend depths $depth
  }
}
lassign [spread $arrivals] mean low high
set line [format "core_reset\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t\t%d-%d" $corner [llength $arrivals] \
  $mean $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
puts $channel $line
puts "reset: [string map {\t { }} $line]"
close $channel
puts "clock: $stage, $corner corner, $parasitics parasitics"
