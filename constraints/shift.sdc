source [file join [file dirname [info script]] grades.tcl]
set core_period 40.0
set fabric_period 40.0

# scan shift: chains shift, resets come from the ports, SRAM selects and clock gates are forced
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
