source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $out_dir/floorplan/$design.odb
set block [ord::get_db_block]

# channel sizes from the unit areas
set region_area [dict create west 0.0 above 0.0 below 0.0]
set units [unit_areas]
file mkdir $out_dir/macros
set table [open $out_dir/macros/unit_areas.tsv w]
puts $table "unit\tregion\tarea_um2"
foreach unit [lsort [dict keys $units]] {
  set region [region_of_unit $unit]
  set area [dict get $units $unit]
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  puts $table [format "%s\t%s\t%.0f" $unit $region $area]
}
close $table

# place_macro snapped the flush rows off the core edge to the track grid, so the macros are placed by database
proc put_macro {unit x y orient} {
  set inst [macro_of $unit]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc size_of {unit} {
  set master [[macro_of $unit] getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}
lassign [core_box] x0 y0 x1 y1
lassign [size_of u_bank_0] bank_width bank_height
lassign [size_of u_delay_table] delay_width delay_height
lassign [size_of u_tx_table] tx_width tx_height
lassign [size_of u_psum] psum_width psum_height

# bank rows, flush with the east edge, port 0 towards the spine
set south_top [expr {$y0 + $bank_height}]
set north_bottom [expr {$y1 - $bank_height}]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$x1 - (3 - $column) * $bank_width - (2 - $column) * $macro_gap}]
  put_macro u_bank_$column $x $north_bottom R0
  put_macro u_bank_[expr {$column + 3}] $x $y0 MX
}

# spine macros, port 1 north and port 0 south, at a height that gives each channel its share
set psum_x [expr {$x1 - $psum_width}]
set tx_x [expr {$psum_x - $macro_gap - $tx_width}]
set delay_x [expr {$tx_x - $macro_gap - $delay_width}]
set channel_width [expr {$x1 - $delay_x}]
set spine_free [expr {$north_bottom - $south_top - $delay_height}]
set density_plan 0.60
set need_above [expr {[dict get $region_area above] / $density_plan / $channel_width}]
set need_below [expr {[dict get $region_area below] / $density_plan / $channel_width}]
if {$need_above + $need_below > $spine_free} {
  puts [format "WARNING: channels need %.1f um at %.0f%%, the spine leaves %.1f um" \
    [expr {$need_above + $need_below}] [expr {100 * $density_plan}] $spine_free]
}
# neither channel gets less than 55 um, because the one above carries the bank, fetch and adder buses
# whatever its own cell area, and a first placement at 40 um overflowed there
set channel_floor 55.0
set below_height [expr {$spine_free * $need_below / ($need_above + $need_below)}]
set below_height [expr {max($channel_floor, min($spine_free - $channel_floor, $below_height))}]

# nudge each spine macro by the least step that puts its top edge on the sram grid
proc spine_y {y height} {
  for {set step 0} {$step < 1400} {incr step} {
    foreach candidate [list [expr {$y + $step * 0.005}] [expr {$y - $step * 0.005}]] {
      set candidate [expr {round($candidate / 0.005) * 0.005}]
      if {[on_sram_grid [expr {$candidate + $height}]]} {
        return $candidate
      }
    }
  }
  error "no spine position near $y"
}
set spine_bottom [expr {$south_top + $below_height}]
put_macro u_delay_table $delay_x [spine_y $spine_bottom $delay_height] R0
put_macro u_tx_table $tx_x [spine_y $spine_bottom $tx_height] R0
put_macro u_psum $psum_x [spine_y $spine_bottom $psum_height] R0

# hard keep-out around every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [macro_box [unit_of [$inst getName]]] mx0 my0 mx1 my1
  create_blockage -region [list \
    [expr {max($x0, $mx0 - $macro_halo)}] [expr {max($y0, $my0 - $macro_halo)}] \
    [expr {min($x1, $mx1 + $macro_halo)}] [expr {min($y1, $my1 + $macro_halo)}]]
}

# channel mouths at half density, to keep room for the buses that turn there
set mouth_density 50
lassign [macro_box u_delay_table] - delay_bottom - delay_top
lassign [macro_box u_tx_table] - tx_bottom tx_right tx_top
lassign [macro_box u_psum] - psum_bottom - psum_top
set mouths [list \
  [list [expr {$delay_x + $delay_width}] $delay_bottom $tx_x [expr {min($delay_top, $tx_top)}]] \
  [list $tx_right $tx_bottom $psum_x [expr {min($tx_top, $psum_top)}]] \
  [list [expr {$delay_x - $macro_gap}] $south_top $delay_x $delay_bottom] \
  [list [expr {$delay_x - $macro_gap}] $delay_top [expr {$delay_x}] $north_bottom] \
  [list [expr {$x1 - $macro_gap}] [expr {$psum_top + $macro_halo}] $x1 $north_bottom] \
  [list [expr {$x1 - $macro_gap}] $south_top $x1 [expr {$psum_bottom - $macro_halo}]]]
foreach mouth $mouths {
  create_blockage -region $mouth -max_density $mouth_density
}

# the gaps between banks end at the die edge and carry the banks' side pins, so they are kept light
set gap_density 30
foreach row {{0 1 2} {3 4 5}} {
  foreach west [lrange $row 0 1] east [lrange $row 1 2] {
    lassign [macro_box u_bank_$west] - gap_bottom gap_x0 gap_top
    lassign [macro_box u_bank_$east] gap_x1 - - -
    create_blockage -region [list [expr {$gap_x0 + $macro_halo}] $gap_bottom [expr {$gap_x1 - $macro_halo}] $gap_top] -max_density $gap_density
  }
}

# log
foreach region {west above below} {
  puts [format "channels: %s units %.0f um2" $region [dict get $region_area $region]]
}
puts [format "channels: spine %.1f um free beside the delay table, channel width %.1f um" $spine_free $channel_width]
puts [format "channels: at %.0f%% the channel above needs %.1f um and the one below %.1f um" [expr {100 * $density_plan}] $need_above $need_below]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [macro_box [unit_of [$inst getName]]] mx0 my0 mx1 my1
  puts [format "macro: %-22s %-3s %9.3f %9.3f %9.3f %9.3f  top residue %.3f" [$inst getName] [$inst getOrient] $mx0 $my0 $mx1 $my1 [expr {fmod($my1, $sram_grid)}]]
}

# planned density: the units of each region over its free area, the west region with its corner columns
set free [region_free [region_boxes]]
set planned [dict create \
  west [expr {[dict get $free west] + [dict get $free west_columns]}] \
  above [dict get $free above] \
  below [dict get $free below]]
set table [open $out_dir/macros/planned_density.tsv w]
puts $table "region\tfree_um2\tunit_um2\tdensity_pct"
foreach region {west above below} {
  set line [format "%s\t%.0f\t%.0f\t%.1f" $region [dict get $planned $region] [dict get $region_area $region] \
    [expr {100.0 * [dict get $region_area $region] / [dict get $planned $region]}]]
  puts $table $line
  puts "planned: $line"
}
close $table

checkpoint macros
