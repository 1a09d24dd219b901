source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ECO on the routed database
# The routed timing and electrical misses are read on the kit's extraction, as
# the sign-off command reads them, and repaired on the routed database: each
# round resizes and buffers, routes the touched nets again and extracts again.
# The repair round itself is the layout tool's own command, in the hook
# routed_repair, which reads the variables set here. The maximum rules serve
# both corners in this stage; the final stage reads the fast corner on the
# minimum rules.
open_timed_stage route
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/eco
file delete -force $out_dir/eco/summary.rpt $out_dir/eco/drc.rpt
set_via_resistances
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set ::eco_rules [dict get $rcx_rules ss]
set ::eco_setup_margin 0.05
set ::eco_hold_margin 0.05
set ::eco_rounds 8
set ::eco_route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/eco/drc.rpt]

extract_parasitics -for_timing -ext_model_file $::eco_rules
timing_summary eco routed

# The scan enable and mode nets are repaired as in the earlier stages, and
# their limits count, as the sign-off reads them, so the case analysis is
# lifted for the repair and the electrical counts.
unset_case_analysis [get_ports {scan_en scan_mode}]
electrical_summary eco routed
cell_area "eco routed"

# The reset tree stays as built, but for a branch whose routed wire comes within 10% of the slew
# limit: that branch and its buffers alone are freed for the routed repair. Freeing the whole tree
# let the repair buffer every branch against crosstalk, which lost 6.5 ns of recovery slack.
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match core_reset_net_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max_rise] > 0.45} {
      $net setDoNotTouch 0
      foreach member [$net getITerms] {
        [$member getInst] setDoNotTouch 0
      }
      incr freed
      break
    }
  }
}
puts "eco: $freed reset tree branches freed for repair"

# The repair aims 10% under the slew limit: the sign-off's own extraction read a bank data input
# at 0.516 ns that this stage had read within 0.5 ns (run L8), and four pins at up to 0.513 ns that
# it had read within 0.47 ns (run R5).
set_max_transition 0.45 [current_design]
require_hook routed_repair
cell_area "eco repaired"
electrical_summary eco repaired
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $::eco_rules
timing_summary eco repaired

set antenna_nets [check_antennas -report_file $out_dir/eco/antenna.rpt]
set markers [router_markers $out_dir/eco/drc.rpt]
puts "eco: $markers router violations, $antenna_nets antenna nets"
checkpoint eco
write_verilog $out_dir/eco/$design.v
if {$markers > 0 || $antenna_nets > 0} {
  error "the ECO left $markers router violations and $antenna_nets antenna nets"
}
