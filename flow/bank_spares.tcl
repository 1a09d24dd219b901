# spare clusters beside register banks, in the fill of the routed layout (specification, Floorplan,
# Spare cells)
#
# The registers that firmware reads for a run's outcome, and that a change in metal therefore reads
# most often, get clusters of their own: one for each eight flops of a bank, taken in order of
# height, as near the centre of those eight as the decap and fill cells leave room. They take the
# place of decap and fill after the routed repair, so that the placement, the clock trees and the
# routes of the rest stand as they were. Their mix is the window clusters' with a second buffer in
# place of the four-input NOR, which missed the slew target even within its cluster in the first
# change (run E1). Sourced by the ECO stage after spares.tcl.

set spare_banks {
  u_sequencer/gather_errors*
  u_regs/irq*
}
set spare_bank_flops 8
set spare_bank_mix {}
foreach {master count high_pin row} $spare_mix {
  if {$master eq "sky130_fd_sc_hd__nor4_1"} continue
  if {$master eq "sky130_fd_sc_hd__buf_2"} {
    set count [expr {$count + 1}]
  }
  lappend spare_bank_mix $master $count $high_pin
}
set spare_fill_masters {^sky130_fd_sc_hd__(decap|fill)_}
# within the floorplan check's spread of 30 um, with room for the cells' own extent
set spare_bank_spread 27.0

# centres of a bank's flops, eight at a time in order of height
proc spare_bank_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach pattern $::spare_banks {
    set flops {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $flops] == 0} {
      error "no flops of the bank $pattern"
    }
    set flops [lsort -integer -index 1 $flops]
    set size [llength $flops]
    set count [expr {int(ceil($size / double($::spare_bank_flops)))}]
    for {set part 0} {$part < $count} {incr part} {
      set group [lrange $flops [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
      lappend groups [list $pattern [llength $group] $x $y]
    }
  }
  return $groups
}

# runs of abutting decap and fill cells in each row: x0 x1 y orientation, in database units
proc spare_fill_runs {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $::spare_fill_masters [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
  set runs {}
  dict for {y cells} $rows {
    set start {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 orient
      if {$start ne {} && $x0 == $end} {
        set end $x1
        continue
      }
      if {$start ne {}} {
        lappend runs [list $start $end $y $run_orient]
      }
      set start $x0
      set end $x1
      set run_orient $orient
    }
    if {$start ne {}} {
      lappend runs [list $start $end $y $run_orient]
    }
  }
  return $runs
}

# the cells of one cluster, widest first, each in the free run nearest a centre, on the site grid;
# the tie cell keeps one free site on either side (npc.2 beside some cells)
proc spare_bank_cells {number} {
  set db [ord::get_db]
  set prefix spare_$number
  set cells [list [list $::spare_tie ${prefix}_tie {}]]
  foreach {master count high_pin} $::spare_bank_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master ${prefix}_[spare_short_name $master]_$index $high_pin]
    }
  }
  set sized {}
  foreach cell $cells {
    set width [[$db findMaster [lindex $cell 0]] getWidth]
    set room [expr {[lindex $cell 0] eq $::spare_tie ? $width + 2 * $::spare_site : $width}]
    lappend sized [list {*}$cell $width $room]
  }
  return [lsort -integer -decreasing -index 4 $sized]
}

proc spare_bank_plan {cells centre_x centre_y runs} {
  set site $::spare_site
  set placed {}
  foreach cell $cells {
    lassign $cell master_name name high_pin width room
    set best {}
    set best_distance inf
    set index 0
    foreach run $runs {
      lassign $run x0 x1 y orient
      if {$x1 - $x0 >= $room} {
        set x [expr {min(max($centre_x - $room / 2, $x0), $x1 - $room)}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set distance [expr {abs($x + $room / 2 - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $x]
        }
      }
      incr index
    }
    if {$best eq {}} {
      return {}
    }
    lassign $best index x
    lassign [lindex $runs $index] x0 x1 y orient
    set runs [lreplace $runs $index $index]
    if {$x > $x0} {
      lappend runs [list $x0 $x $y $orient]
    }
    if {$x + $room < $x1} {
      lappend runs [list [expr {$x + $room}] $x1 $y $orient]
    }
    set cell_x [expr {$master_name eq $::spare_tie ? $x + $site : $x}]
    lappend placed [list $master_name $name $high_pin $cell_x $y $orient $width]
  }
  return $placed
}

# the largest distance of a planned cell's centre from the centre of the cluster's cells, in um
proc spare_bank_spread {placed} {
  set height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set points [lmap cell $placed {
    lassign $cell - - - x y - width
    list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]
  }]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set far 0.0
  foreach point $points {
    lassign $point x y
    set far [expr {max($far, abs($x - $mean_x) + abs($y - $mean_y))}]
  }
  expr {$far / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Where the fill beside the bank is too thin for a cluster within the spread, its centre moves out
# from the bank's centre in steps of 5 um, up to 60 um, to the nearest place that has room. Only
# where none lies within 60 um is the search taken out to 120 um: in cw100 the fill beside the
# interrupt registers left no room within 60 um (run F6). With its memory clock gates cw100 left
# none within 120 um beside the gather error count (run Q3), and the search then goes to 180 um.
proc spare_bank_cluster {number centre_x centre_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cells [spare_bank_cells $number]
  set step [expr {round(5 * $dbu)}]
  set placed {}
  foreach {steps reach_um} {12 100 24 160 36 220} {
    set reach [expr {round($reach_um * $dbu)}]
    set runs {}
    foreach run [spare_fill_runs] {
      lassign $run x0 x1 y
      if {abs($y - $centre_y) < $reach && $x1 > $centre_x - $reach && $x0 < $centre_x + $reach} {
        lappend runs $run
      }
    }
    set candidates {}
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
      for {set dy -$steps} {$dy <= $steps} {incr dy} {
        if {abs($dx) + abs($dy) <= $steps} {
          lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$centre_x + $dx * $step}] [expr {$centre_y + $dy * $step}]]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate - x y
      set plan [spare_bank_plan $cells $x $y $runs]
      if {[llength $plan] && [spare_bank_spread $plan] <= $::spare_bank_spread} {
        set placed $plan
        break
      }
    }
    if {[llength $placed]} break
  }
  if {![llength $placed]} {
    error "no room in the fill for cluster $number within 180 um of its bank's centre"
  }

  # fill under the new cells goes, the cells stand, and their inputs take the cluster's ties
  foreach inst [$block getInsts] {
    if {![regexp $::spare_fill_masters [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach cell $placed {
      lassign $cell - - - x y - width
      if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set low [spare_net $block spare_${number}_low]
  set high [spare_net $block spare_${number}_high]
  set insts {}
  foreach cell $placed {
    lassign $cell master_name name high_pin x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend insts $inst
    if {$master_name eq $::spare_tie} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq $high_pin} {
        $iterm connect $high
      } elseif {$master_name ne "sky130_fd_sc_hd__diode_2"} {
        $iterm connect $low
      }
    }
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $insts
}

proc place_bank_spares {plan_in plan_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set channel [open $plan_in]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set number [expr {[llength $lines] - 1}]
  set ::spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
  set out [open $plan_out w]
  puts $out "[lindex $lines 0]\tkind"
  foreach line [lrange $lines 1 end] {
    puts $out "$line\twindow"
  }
  set cells 0
  foreach group [spare_bank_groups] {
    lassign $group pattern flops centre_x centre_y
    set insts [spare_bank_cluster $number $centre_x $centre_y]
    incr cells [llength $insts]
    set far 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set far [expr {max($far, (abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)) / double($dbu))}]
    }
    set x [expr {$centre_x / double($dbu)}]
    set y [expr {$centre_y / double($dbu)}]
    puts [format "spares: cluster %d beside %s (%d flops centred at %.1f %.1f), cells up to %.1f um from there" \
      $number $pattern $flops $x $y $far]
    puts $out [format "%d\t%d\t%d\t%.2f\t%.2f\tbank" $number \
      [expr {int(($x - [$core xMin] / double($dbu)) / $::spare_window)}] \
      [expr {int(($y - [$core yMin] / double($dbu)) / $::spare_window)}] $x $y]
    incr number
  }
  close $out
  puts "spares: $cells cells in bank clusters, in place of decap and fill"
}
