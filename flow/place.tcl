source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $out_dir/pdn/$design.odb
read_timing_views
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# the cells fill 57% of the rows left free by the macros and blockages
set place_density 0.60
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_guides
cell_area "place netlist"

# The core reset is kept from the placer's buffering, which strung its pins along one tree across
# the die, and gets its own tree once the cells stand.
source [file join [file dirname [info script]] reset_tree.tcl]
set reset_net [core_reset_net]
$reset_net setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $place_density
cell_area "place global placement"

# the guides hold the units during global placement only, so that legalizing and repair are free
remove_guides

# the partial blockages at the mouths and bank gaps steer global placement only, and are removed here
# because the legalizer and the placement check count the taps under them as faults
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains by location, ahead of repair so that the chains and the scan_en tree are buffered
source [file join [file dirname [info script]] scan_stitch.tcl]

# core reset tree
$reset_net setDoNotTouch 0
build_reset_tree $reset_net
detailed_placement
cell_area "place reset tree"

# spare cell clusters, at legal places of the logic and after stitching, so that no spare flop
# joins a chain
source [file join [file dirname [info script]] spares.tcl]
place_spares
detailed_placement
fix_spares
cell_area "place spares"

# electrical repair; scan_en sits under case analysis and still needs its buffer tree, which the
# installed tool's hook asks for
set repair_options {}
run_hook place_options
estimate_parasitics -placement
buffer_ports
cell_area "place port buffers"
repair_design {*}$repair_options
detailed_placement
cell_area "place electrical repair"

# legalizing lengthens some of the nets just repaired, so they are repaired once more where they stand
estimate_parasitics -placement
repair_design {*}$repair_options
detailed_placement
cell_area "place second repair"
check_placement
global_connect

# placed timing at the slow corner
file mkdir $out_dir/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $out_dir/place/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $out_dir/place/timing.rpt
report_worst_slack -max -digits 3 > $out_dir/place/summary.rpt
report_wns -digits 3 >> $out_dir/place/summary.rpt
report_tns -digits 3 >> $out_dir/place/summary.rpt
report_worst_slack -min -digits 3 >> $out_dir/place/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/place/summary.rpt
report_design_area >> $out_dir/place/summary.rpt
puts "timing: setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
region_density $out_dir/place/region_density.tsv

# endpoints and supplies for the placement checks
check_setup -unconstrained_endpoints -verbose > $out_dir/place/unconstrained.rpt
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
set gates [open $out_dir/place/supplies.tsv w]
puts $gates "item\tcount"
puts $gates "open_supply_pins\t$open_supplies"
close $gates

checkpoint place
write_verilog $out_dir/place/$design.v

# congestion estimate, on the saved placement and with the route stage's layer adjustments; the
# routes are not kept
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -allow_congestion -congestion_report_file $out_dir/place/congestion.rpt -verbose
