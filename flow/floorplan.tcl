source [file join [file dirname [info script]] settings.tcl]

read_views
read_timing_views
read_verilog $netlist
link_design $design

source [file join [file dirname [info script]] scan_swap.tcl]

# outline from the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {$macro_area + $cell_area / $utilization}]
set target_height [expr {sqrt($core_area / $aspect)}]

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]

# both bank rows are flush with the core, so the row count and the bottom margin set their top edges
set bank_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bank_* [$inst getName]]} {
    set bank_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    break
  }
}
set rows_nominal [expr {round($target_height / $row_height)}]
set rows 0
for {set step 0} {$step <= 10 && $rows == 0} {incr step} {
  foreach candidate [lsort -unique [list [expr {$rows_nominal - $step}] [expr {$rows_nominal + $step}]]] {
    for {set k 0} {$k < 12} {incr k} {
      set margin [expr {$core_margin_y + $k * $row_height}]
      if {[on_sram_grid [expr {$margin + $bank_height}]] && [on_sram_grid [expr {$margin + $candidate * $row_height}]]} {
        set rows $candidate
        set core_margin_y $margin
        break
      }
    }
    if {$rows != 0} break
  }
}
if {$rows == 0} {
  error "no row count near $rows_nominal puts both bank rows on the sram grid"
}
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
puts [format "outline: this netlist would give %d sites x %d rows" $sites $rows]

dict with frozen_outline {}
if {![on_sram_grid [expr {$core_margin_y + $bank_height}]] || ![on_sram_grid [expr {$core_margin_y + $rows * $row_height}]]} {
  error "the frozen outline puts a bank row off the sram grid"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks
set core [$block getCoreArea]
if {abs([$core yMin] - round($core_margin_y * $dbu)) > 0 || abs([$core xMin] - round($core_margin_x * $dbu)) > 0} {
  error "the core was moved off the planned margins"
}

# derivation for the log and the implementation notes
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "outline: standard cells after scan replacement %d, area %.0f um2" $cells $cell_area]
puts [format "outline: macro area %.0f um2" $macro_area]
puts [format "outline: core area = %.0f + %.0f / %.3f = %.0f um2" $macro_area $cell_area $utilization $core_area]
puts [format "outline: height sqrt(%.0f / %.2f) = %.1f um, %d rows nominal, %d rows (bank top edges on the sram grid)" $core_area $aspect $target_height $rows_nominal $rows]
puts [format "outline: core %.2f x %.2f um (%d sites x %d rows), aspect %.3f" $core_width $core_height $sites $rows [expr {$core_width / $core_height}]]
puts [format "outline: die %.2f x %.2f um, margins %.2f um (x) and %.2f um (y)" $die_width $die_height $core_margin_x $core_margin_y]
puts [format "outline: utilization %.2f%% of %.0f um2 free core" [expr {100.0 * $cell_area / $free_area}] $free_area]

file mkdir $out_dir/floorplan
set summary [open $out_dir/floorplan/outline.tsv w]
puts $summary "item\tvalue"
puts $summary [format "cells\t%d" $cells]
puts $summary [format "cell_area_um2\t%.1f" $cell_area]
puts $summary [format "macro_area_um2\t%.1f" $macro_area]
puts $summary [format "core_width_um\t%.2f" $core_width]
puts $summary [format "core_height_um\t%.2f" $core_height]
puts $summary [format "die_width_um\t%.2f" $die_width]
puts $summary [format "die_height_um\t%.2f" $die_height]
puts $summary [format "utilization_pct\t%.3f" [expr {100.0 * $cell_area / $free_area}]]
close $summary

checkpoint floorplan
