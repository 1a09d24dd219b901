source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_timed_stage eco
file mkdir $out_dir/final
file delete -force $out_dir/final/summary.rpt $out_dir/final/timing.rpt

check_placement
check_antennas -report_file $out_dir/final/antenna.rpt

# the views are written before extraction, which drops the router's patches
checkpoint final
write_verilog $out_dir/final/$design.v

# routed timing at both corners, extracted
extract_corners $out_dir/final
read_corner_spefs $out_dir/final
timing_summary final routed
timing_reports final
# limits count on the scan nets too, as the sign-off reads them, so the case
# analysis is lifted last
unset_case_analysis [get_ports {scan_en scan_mode}]
electrical_summary final routed
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/final/summary.rpt
