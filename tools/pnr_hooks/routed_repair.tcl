# The routed repair of timing and limits, extracting with the rules that the ECO stage names, routing the
# touched nets again and undoing a round that made things worse. A call can end with limits still broken
# where its new repeaters landed beside a macro and their wires went round it (two scan enable pins in
# the first layout with the ECO stage); a fresh call, which starts from the wires as they now lie, has
# mended them, so up to three calls are made while a miss is left, and up to five while each call
# still gains setup slack (the third call of run K5 took the base from -0.247 to -0.143 ns).
set last_setup -inf
set gains [expr {[info exists ::eco_all_gains] && $::eco_all_gains ? "-all_gains" : ""}]
for {set call 1} {$call <= 5} {incr call} {
  repair_routed_timing -rounds $::eco_rounds -more_rounds {*}$gains -setup_margin $::eco_setup_margin \
    -hold_margin $::eco_hold_margin -extract_args [list -ext_model_file $::eco_rules] -route_args $::eco_route_args
  extract_parasitics -for_timing -ext_model_file $::eco_rules
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco: repair call $call leaves $limits pins over their limits, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"
  set setup [sta::worst_slack_cmd max]
  if {$limits == 0 && $setup >= 0 && [sta::worst_slack_cmd min] >= 0} {
    break
  }
  if {$call >= 3 && $setup <= $last_setup + 1e-12} {
    break
  }
  set last_setup $setup
}
