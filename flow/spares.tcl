# spare cell clusters for changes in metal (specification, Floorplan, Spare cells)

# cells of one cluster: master, count, pin tied high, row of the cluster
set spare_mix {
  sky130_fd_sc_hd__dfrtp_1  2 RESET_B 0
  sky130_fd_sc_hd__nand2_1  2 {}      1
  sky130_fd_sc_hd__nor2_1   2 {}      1
  sky130_fd_sc_hd__inv_1    2 {}      1
  sky130_fd_sc_hd__nand4_1  1 {}      1
  sky130_fd_sc_hd__nor4_1   1 {}      2
  sky130_fd_sc_hd__mux2_1   1 {}      2
  sky130_fd_sc_hd__a21oi_1  1 {}      2
  sky130_fd_sc_hd__o21ai_1  1 {}      2
  sky130_fd_sc_hd__buf_2    1 {}      2
  sky130_fd_sc_hd__diode_2  1 {}      2
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_window 200.0
set spare_area_share 20000.0
set spare_spread 30.0

proc spare_short_name {master} {
  regsub {^sky130_fd_sc_hd__} $master {}
}

# logic cells by window of the grid, with their centres and areas
# The channel above the spine is the global router's worst overflow, and a row boundary of the grid
# runs along it, which gave it two clusters in every window column. Its cells count with the window
# row that holds its lower edge, so each column of the channel takes one.
proc spare_windows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [lindex [dict get [region_boxes] above] 0] above_x0 above_y0 above_x1 above_y1
  set above_row [expr {int(($above_y0 - [$core yMin] / double($dbu)) / $::spare_window)}]
  set windows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$master getName] eq $::tap_cell} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set column [expr {int(($x - [$core xMin] / double($dbu)) / $::spare_window)}]
    set row [expr {int(($y - [$core yMin] / double($dbu)) / $::spare_window)}]
    if {$x >= $above_x0 && $x < $above_x1 && $y >= $above_y0 && $y < $above_y1} {
      set row $above_row
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict lappend windows "$column $row" [list $x $y $area]
  }
  return $windows
}

# The channel above the delay table is 52.8 um high and the global router's worst overflow: two
# clusters there left cw with 658 router violations around them, and the same two moved to the
# nearest cells outside it stood at the mouths of the gaps beside it and left 631. A share whose
# cells lie there gets no cluster, and its cells are served by the clusters around the channel.
proc spare_keep_out {} {
  lassign [macro_box u_delay_table] x0 - x1 y0
  lassign [macro_box u_bank_0] - y1 - -
  list $x0 $y0 $x1 $y1
}

proc spare_allowed {cell box} {
  lassign $box x0 y0 x1 y1
  lassign $cell x y
  expr {!($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1)}
}

# anchors: one for each share of a window's cell area, at the cell nearest the centre of that share
# In the channel above the spine the units hug the spine's pins (the partial sums' adder under
# cluster 50 lost 0.5 ns in run K4), so a cluster there stands in the channel's top rows, against
# the north banks' keep-out.
proc spare_anchors {} {
  set anchors {}
  set windows [spare_windows]
  set keep_out [spare_keep_out]
  set above [lindex [dict get [region_boxes] above] 0]
  set above_anchor_y [expr {[lindex $above 3] - $::macro_halo - 3 * 2.72}]
  puts "spares: [dict size $windows] windows hold logic cells"
  set dropped 0
  dict for {window cells} $windows {
    set area 0.0
    foreach cell $cells {
      set area [expr {$area + [lindex $cell 2]}]
    }
    set count [expr {int(ceil($area / $::spare_area_share))}]
    set cells [lsort -real -index 0 $cells]
    set size [llength $cells]
    for {set part 0} {$part < $count} {incr part} {
      set group [lrange $cells [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach cell $group {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set best {}
      set best_distance inf
      set candidates {}
      foreach cell $group {
        if {[spare_allowed $cell $keep_out]} {
          lappend candidates $cell
        }
      }
      if {![llength $candidates]} {
        incr dropped
        continue
      }
      foreach cell $candidates {
        set distance [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $cell
        }
      }
      set anchor_y [lindex $best 1]
      if {![spare_allowed $best $above]} {
        set anchor_y $above_anchor_y
      }
      lappend anchors [list {*}$window [lindex $best 0] $anchor_y]
    }
  }
  puts "spares: $dropped shares in the channel above the delay table left without a cluster"
  return [lsort -dictionary $anchors]
}

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc spare_cell {block master_name name x y} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# one cluster around an anchor, in three rows: the tie cell and the flops, then the gates
proc spare_cluster {number x y} {
  set block [ord::get_db_block]
  set prefix spare_$number
  set low [spare_net $block ${prefix}_low]
  set high [spare_net $block ${prefix}_high]
  set tie [spare_cell $block $::spare_tie ${prefix}_tie [expr {$x - 10.0}] $y]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set insts [list $tie]
  set dbu [$block getDbUnitsPerMicron]
  set offset(0) -8.5
  set offset(1) -5.0
  set offset(2) -6.5
  set row_y(0) $y
  set row_y(1) [expr {$y - 2.72}]
  set row_y(2) [expr {$y + 2.72}]
  foreach {master count high_pin row} $::spare_mix {
    set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_[spare_short_name $master]_$index
      set inst [spare_cell $block $master $name [expr {$x + $offset($row)}] $row_y($row)]
      set offset($row) [expr {$offset($row) + $width}]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq $high_pin} {
          $iterm connect $high
        } elseif {$master ne "sky130_fd_sc_hd__diode_2"} {
          $iterm connect $low
        }
      }
    }
  }

  # kept from every repair, once wired
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return [llength $insts]
}

proc place_spares {} {
  set anchors [spare_anchors]
  file mkdir $::out_dir/place
  set file [open $::out_dir/place/spares.tsv w]
  puts $file "cluster\twindow_column\twindow_row\tanchor_x\tanchor_y"
  set number 0
  set cells 0
  foreach anchor $anchors {
    lassign $anchor column row x y
    incr cells [spare_cluster $number $x $y]
    puts $file [format "%d\t%d\t%d\t%.2f\t%.2f" $number $column $row $x $y]
    incr number
  }
  close $file
  puts "spares: $number clusters, $cells cells, windows of $::spare_window um, one cluster for each $::spare_area_share um2 of cells"
}

# once legalized, the spares stay where they stand through every later repair
proc fix_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fixed 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts "spares: $fixed cells fixed"
}
