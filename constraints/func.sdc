source [file join [file dirname [info script]] grades.tcl]
set fabric_period 20.0

# functional operation: scan muxes, reset bypass and clock gate test enables are off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
