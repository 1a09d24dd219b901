source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $out_dir/place/$design.odb
read_corner_views
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/cts
file delete -force $out_dir/cts/summary.rpt $out_dir/cts/timing.rpt

set block [ord::get_db_block]

# keep-outs for the trunk buffers, the macros with a margin over their halo
set margin [expr {$macro_halo + 6.0}]
set macro_keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_keep_outs [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
    [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
}

# a point inside a keep-out goes to the nearest of its edges
proc clear_of_macros {point} {
  lassign $point x y
  foreach keep_out $::macro_keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  list $x $y
}

# core clock sinks and the middle of their extent
# The tap stands at the middle of the sinks' extent rather than at their centroid, which the solver
# lanes pull to the south-west, so that the tree below it reaches the farthest sinks in fewer levels.
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set sinks [$root_net getITerms]
set xs {}
set ys {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend xs [um [$box xCenter]]
  lappend ys [um [$box yCenter]]
}
set tap [clear_of_macros [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]

# core clock trunk
# The trunk runs from the north pin down the gap between banks 1 and 2 into the
# channel above the spine macros, along it to the spine gap nearest the tap and
# down that gap to the tap. Its buffers are placed here and kept, and the tree
# is built below its last net. A clkbuf_16 every 500 um on met3 and met4 keeps
# the trunk's slew well inside the limit; at 250 um the trunk had 11 buffers and
# the clock arrived 1.5 ns later.
set pin_box [$clock_port getBBox]
set pin_x [um [$pin_box xCenter]]
set pin_y [um [$pin_box yCenter]]
lassign [macro_box u_bank_1] - north_bottom - -
set spine_edges {}
set spine_top 0.0
foreach unit {u_delay_table u_tx_table u_psum} {
  lassign [macro_box $unit] x0 - x1 y1
  lappend spine_edges [list $x0 $x1]
  set spine_top [expr {max($spine_top, $y1)}]
}
set spine_edges [lsort -real -index 0 $spine_edges]
set channel_y [expr {($spine_top + $north_bottom) / 2}]
lassign $tap tap_x tap_y
set waypoints [list [list $pin_x $pin_y] [list $pin_x $channel_y]]
set trunk_step 500.0
if {$tap_y < $spine_top} {
  set gaps [list [expr {[lindex $spine_edges 0 0] - $macro_halo - 10.0}]]
  foreach left [lrange $spine_edges 0 end-1] right [lrange $spine_edges 1 end] {
    lappend gaps [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  set gap_x [lindex $gaps 0]
  foreach x $gaps {
    if {abs($x - $tap_x) < abs($gap_x - $tap_x)} {
      set gap_x $x
    }
  }
  lappend waypoints [list $gap_x $channel_y] [list $gap_x $tap_y]
} else {
  lappend waypoints [list $tap_x $channel_y]
}
lappend waypoints $tap

set trunk_points {}
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length < 1.0} continue
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    lappend trunk_points [clear_of_macros [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]]
  }
}

set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set dbu [$block getDbUnitsPerMicron]
set driver_net $root_net
set trunk_cells {}
set index 0
foreach point $trunk_points {
  lassign $point x y
  # Buffer and net names differ: a netlist reader that keeps one name space
  # for cells and signals refuses a cell named as a net.
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
  $inst setLocation [expr {round($x * $dbu) - [$trunk_master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_net_$index]
  $driver_net setSigType CLOCK
  [$inst findITerm X] connect $driver_net
  lappend trunk_cells clock_trunk_buffer_$index
  incr index
}
$driver_net rename core_clk_tap
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
puts [format "cts: core clock trunk of %d buffers to the tap at (%.1f, %.1f) um, %d sinks" \
  [llength $trunk_cells] {*}$tap [llength $sinks]]

# clock tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_dont_touch [get_cells $trunk_cells]
set tree_options {}
run_hook cts_options
# The tree is built from the clock sources and not with -clk_nets on the tap,
# because the trees of listed nets are not balanced against those behind the
# clock gates. The trunk cells are kept as placed.
cell_area "cts netlist"
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {*}$tree_options
detailed_placement
cell_area "cts clock tree"

# scan enable tree
# The scan ports are held by case analysis in functional mode, which leaves
# their nets without a slew, so no repair sees the scan enable tree. The case
# analysis is lifted for one electrical repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
cell_area "cts scan enable repair"

# the port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
timing_summary cts tree

# timing repair at both corners
# Setup repair takes out no buffers, since it would take some of those at the
# ports too, and every port that switches must keep one.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
cell_area "cts setup repair"
repair_timing -hold -hold_margin 0.10
detailed_placement
cell_area "cts hold repair"
check_placement
global_connect

estimate_parasitics -placement
timing_summary cts repaired
timing_reports cts

checkpoint cts
