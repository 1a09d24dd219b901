source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_corners.tcl]

# one corner a session: with several loaded, every corner's model gets the
# slow clock-to-output, which hides hold at the chip
set corner $::env(VIEWS_CORNER)
if {![dict exists $corner_libs $corner]} {
  error "no view corner $corner, only [dict keys $corner_libs]"
}
set corner_libs [dict filter $corner_libs key $corner]

# The model is written from a copy of the functional constraints without the
# driving cell on the inputs, which would otherwise be counted into every arc
# and then again by the chip's own driver.
file mkdir $views_work
file copy -force constraints/func.sdc $views_work/func.sdc
file copy -force constraints/grades.tcl $views_work/grades.tcl
set channel [open constraints/common.tcl]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "constraints/common.tcl has no set_driving_cell line to leave out"
}
set channel [open $views_work/common.tcl w]
puts -nonewline $channel [join $kept \n]
close $channel
set sdc_file $views_work/func.sdc

open_timed_stage final
read_corner_spefs $views_dir/spef

file mkdir $views_dir/lib
write_timing_model -library_name ${design}_$corner $views_dir/lib/${design}_$corner.lib

# clock insertion
# Early and late arrivals of the rising edge at the clock pins of the
# registers and of the macros, derates included. The mean over the registers
# is the one that the port budgets count from.
file mkdir $views_dir/clock
set channel [open $views_dir/clock/$corner.csv w]
puts $channel "clock,sinks,count,early_ns,mean_ns,late_ns"
foreach clock {core_clk fabric_clk} {
  set registers [lsearch -all -inline -not -glob \
    [lmap pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {get_full_name $pin}] */u_sram/*]
  set early [tcl::mathfunc::min {*}[lmap pin $registers {get_property [get_pins $pin] arrival_min_rise}]]
  set late [tcl::mathfunc::max {*}[lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]]
  set line [format "%s,registers,%d,%.4f,%.4f,%.4f" $clock [llength $registers] $early [mean_clock_arrival $clock] $late]
  puts $channel $line
  puts "views: $corner $line"
}

# all nine macros are on core_clk
set macro_pins [get_pins */u_sram/clk*]
set early [tcl::mathfunc::min {*}[lmap pin $macro_pins {get_property $pin arrival_min_rise}]]
set late [tcl::mathfunc::max {*}[lmap pin $macro_pins {get_property $pin arrival_max_rise}]]
set line [format "core_clk,macros,%d,%.4f,,%.4f" [llength $macro_pins] $early $late]
puts $channel $line
puts "views: $corner $line"
close $channel
