# placement regions of the floorplan, by instance name of the netlist's top-level units
# units not listed fall to the west region
set region_units {
  west  {u_gather_load u_regs u_cdc u_ray_issue u_sequencer u_core_reset}
  above {u_accum_0 u_accum_1 u_accum_2 u_delay_fetch u_adder_tree u_voxel_drain
         u_bank_0 u_bank_1 u_bank_2 u_delay_table u_tx_table u_psum}
  below {u_accum_3 u_accum_4 u_accum_5 g_lane* u_time_writer u_bank_3 u_bank_4 u_bank_5}
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the SRAM of one wrapper instance, such as u_bank_0
proc macro_of {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [unit_of [$inst getName]] eq $unit} {
      return $inst
    }
  }
  error "no macro in $unit"
}

proc macro_box {unit} {
  set inst [macro_of $unit]
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# the top-level instance that holds a cell, from its hierarchical name
proc unit_of {name} {
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  return ""
}

proc unit_areas {} {
  set block [ord::get_db_block]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
      set unit top
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $areas $unit]} {
      set area [expr {[dict get $areas $unit] + $area}]
    }
    dict set areas $unit $area
  }
  return $areas
}

proc region_of_unit {unit} {
  foreach {region patterns} $::region_units {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        return $region
      }
    }
  }
  return west
}

# boxes of each region, from the macros as placed
proc region_boxes {} {
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_box u_bank_0] bank0_x north_bottom - -
  lassign [macro_box u_bank_3] - - - south_top
  lassign [macro_box u_delay_table] spine_x delay_bottom - delay_top
  lassign [macro_box u_tx_table] - tx_bottom - tx_top
  lassign [macro_box u_psum] - psum_bottom - psum_top
  set spine_bottom [expr {min($delay_bottom, $tx_bottom, $psum_bottom)}]
  set spine_top [expr {max($delay_top, $tx_top, $psum_top)}]
  dict create \
    west_columns [list [list $x0 $y0 $bank0_x $south_top] [list $x0 $north_bottom $bank0_x $y1]] \
    west [list [list $x0 $south_top $spine_x $north_bottom]] \
    above [list [list $spine_x $spine_top $x1 $north_bottom]] \
    below [list [list $spine_x $south_top $x1 $spine_bottom]] \
    spine_gaps [list [list $spine_x $spine_bottom $x1 $spine_top]] \
    bank_gaps [list [list $bank0_x $y0 $x1 $south_top] [list $bank0_x $north_bottom $x1 $y1]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {($w > 0 && $h > 0) ? $w * $h : 0.0}
}

# free area of each region: its boxes less the macros and their hard keep-outs
proc region_free {boxes} {
  set block [ord::get_db_block]
  set keep_outs {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  if {[llength $keep_outs] == 0} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set free [dict create]
  dict for {region list} $boxes {
    set area 0.0
    foreach region_box $list {
      lassign $region_box bx0 by0 bx1 by1
      set area [expr {$area + ($bx1 - $bx0) * ($by1 - $by0)}]
      foreach keep_out $keep_outs {
        set area [expr {$area - [overlap $region_box $keep_out]}]
      }
    }
    dict set free $region $area
  }
  return $free
}

# cell density of each region as placed, by cell centre
proc region_density {file} {
  set block [ord::get_db_block]
  set boxes [region_boxes]
  set cells [dict create]
  foreach region [dict keys $boxes] {
    dict set cells $region 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    dict for {region list} $boxes {
      set hit 0
      foreach region_box $list {
        lassign $region_box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
          dict set cells $region [expr {[dict get $cells $region] + $area}]
          set hit 1
          break
        }
      }
      if {$hit} break
    }
  }
  set free [region_free $boxes]
  set channel [open $file w]
  puts $channel "region\tfree_um2\tcell_um2\tdensity_pct"
  dict for {region list} $boxes {
    set area [dict get $free $region]
    set cell [dict get $cells $region]
    set line [format "%s\t%.0f\t%.0f\t%.1f" $region $area $cell [expr {$area > 0 ? 100.0 * $cell / $area : 0.0}]]
    puts $channel $line
    puts "density: $line"
  }
  close $channel
}

# placement guides: boxes that hold a unit's cells during global placement, next to the macro
# pins that its widest buses reach
proc guide_units {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box bx0 by0 bx1 by1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
    [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "guide $name holds no cells of $patterns"
  }
  puts [format "guide: %-12s %5d cells in %.1f %.1f %.1f %.1f" $name $count {*}$box]
}

# other cells stay out of a guide, so each row is kept to the depth that its unit needs
proc place_guides {} {
  global macro_halo guide_depth
  lassign [macro_box u_bank_0] - north_bottom - -
  lassign [macro_box u_bank_3] - - - south_top
  set above_y1 [expr {$north_bottom - $macro_halo}]
  set below_y0 [expr {$south_top + $macro_halo}]

  # each accumulation lane along its bank's port 0, whose data pins span the west 540 um of the bank
  for {set lane 0} {$lane < 6} {incr lane} {
    lassign [macro_box u_bank_$lane] bank_x0 - - -
    set bank_x1 [expr {$bank_x0 + 540.0}]
    if {$lane < 3} {
      set box [list $bank_x0 [expr {$above_y1 - $guide_depth}] $bank_x1 $above_y1]
    } else {
      set box [list $bank_x0 $below_y0 $bank_x1 [expr {$below_y0 + $guide_depth}]]
    }
    guide_units accum_$lane $box [list u_accum_$lane]
  }
}

proc remove_guides {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
