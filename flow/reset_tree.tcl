# released core reset, found from the second stage of the core reset synchronizer: the net of
# the scan_mode select that follows it
proc core_reset_net {{least 100}} {
  set block [ord::get_db_block]
  set stage ""
  foreach inst [$block getInsts] {
    if {[string match {u_core_reset/stage_2*} [$inst getName]]} {
      set stage $inst
    }
  }
  if {$stage eq ""} {
    error "no second stage in u_core_reset"
  }
  # through any buffers to the select, the widest where synthesis has copied it for a few gates
  set select ""
  set pending [list [[$stage findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *mux2* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$select eq "" || [llength [$output getITerms]] > [llength [$select getITerms]]} {
          set select $output
        }
      } elseif {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {$select eq ""} {
    error "no select after the core reset synchronizer"
  }
  if {[llength [$select getITerms]] < $least} {
    error "the core reset select drives [llength [$select getITerms]] pins"
  }
  return $select
}

# sinks cut in halves across their longer side until each part holds at most size of them and
# spans at most span um, width and height together
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $spread_x + $spread_y <= $span)} {
    return [list $sinks]
  }
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set parts [expr {int(ceil(double([llength $sinks]) / $size))}]
  set half [expr {($parts / 2) * $size}]
  if {$half == 0 || $half >= [llength $sinks]} {
    set half [expr {[llength $sinks] / 2}]
  }
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]
}

proc centre_of {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# span bound of a leaf, width and height together
set reset_leaf_span 300.0

# A branch longer than this gets repeaters, because the routed branches of the pairs near the root
# reached 1.27 ns of slew on the kit's extraction.
set reset_repeater_step 400.0

# a point over a macro or its keep-out goes to the nearest edge of that keep-out, since a repeater
# put there is legalized far from its wire
proc off_macros {x y} {
  set margin [expr {$::macro_halo + 2.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $margin}]
    set y0 [expr {[um [$box yMin]] - $margin}]
    set x1 [expr {[um [$box xMax]] + $margin}]
    set y1 [expr {[um [$box yMax]] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  list $x $y
}

proc add_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  set step $::reset_repeater_step
  set count 0
  foreach {inst net} $::reset_tree_objects {
    set box [$inst getBBox]
    set x0 [um [$box xCenter]]
    set y0 [um [$box yCenter]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match core_reset_buffer_* [[$iterm getInst] getName]]} continue
      set box [[$iterm getInst] getBBox]
      set x1 [um [$box xCenter]]
      set y1 [um [$box yCenter]]
      set stages [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)) - 1}]
      set previous $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / ($stages + 1)}]
        set repeater [odb::dbInst_create $block $cell core_reset_buffer_r$count]
        lassign [off_macros [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] x y
        $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $previous
        set previous [odb::dbNet_create $block core_reset_net_r$count]
        [$repeater findITerm X] connect $previous
        lappend ::reset_tree_objects $repeater $previous
        incr count
      }
      if {$stages > 0} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
  }
  return $count
}

# one buffer for each part, placed at its centre, driving the part's pins from a new net
proc buffer_parts {parts master level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set drivers {}
  set index 0
  foreach part $parts {
    lassign [off_macros {*}[centre_of $part]] x y
    set name core_reset_buffer_${level}_$index
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block core_reset_net_${level}_$index]
    lappend ::reset_tree_objects $inst $net
    [$inst findITerm X] connect $net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$inst findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# The reset tree is built by levels from the sinks up: leaves of at most 16 reset pins within
# 300 um, then pairs of buffers, each at the centre of what it drives, until one root buffer is
# left, which the synchronizer's select drives. Pairs keep each branch wire short enough for one
# buf_16. The tree's buffers and nets are kept from later repairs, which buffer nets ahead of reset
# pins against crosstalk: left to them, the branches of a tree of threes took up to 46 buffers from
# the select to a flop, and the first layout's reset was a chain of 45.
proc build_reset_tree {root} {
  set ::reset_tree_objects {}
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [um [$box xCenter]] [um [$box yCenter]]]
  }
  set sink_count [llength $sinks]
  set level 0
  set drivers [buffer_parts [split_sinks $sinks 16 $::reset_leaf_span] sky130_fd_sc_hd__buf_12 $level]
  set counts [list [llength $drivers]]
  while {[llength $drivers] > 1} {
    incr level
    set drivers [buffer_parts [split_sinks $drivers 2 1e9] sky130_fd_sc_hd__buf_16 $level]
    lappend counts [llength $drivers]
  }
  [lindex $drivers 0 0] connect $root
  set repeaters [add_repeaters]
  foreach object $::reset_tree_objects {
    $object setDoNotTouch 1
  }
  puts [format "reset: %d reset pins, %d levels of buffers (%s from the leaves up), %d repeaters on branches over %.0f um" \
    $sink_count [expr {$level + 1}] [join $counts ", "] $repeaters $::reset_repeater_step]
}
