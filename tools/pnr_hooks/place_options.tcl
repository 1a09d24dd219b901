# repair buffers nets under case analysis too, so that scan_en gets its tree
lappend ::repair_options -case_ports
