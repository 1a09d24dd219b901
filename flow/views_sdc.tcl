source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_corners.tcl]

# One mode a session, read as the sign-off reads it: on the routed layout
# with its extracted parasitics and propagated clocks. The port budgets then
# count from the register nearest the mean clock arrival at all three
# corners, which the written file names as the reference pin.
set mode $::env(VIEWS_MODE)
set sdc_file constraints/$mode.sdc
if {![file exists $sdc_file]} {
  error "no constraints for mode $mode"
}

open_timed_stage final
read_corner_spefs $views_dir/spef

file mkdir $views_dir/sdc
write_sdc -no_timestamp -digits 4 $views_dir/sdc/${design}_$mode.sdc
