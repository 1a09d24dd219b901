set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en for the clock gate test enables"
}

# chain limits
set scan_chain_limit 600
set scan_band_rows 4

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# a cell whose outputs drive nothing is removed, and so on back through its inputs
proc remove_unloaded {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getBTermCount] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst [lsort -unique $drivers] {
    if {![is_unloaded_driver $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    foreach other [lsort -unique $inputs] {
      remove_unloaded $other
    }
  }
}

proc is_unloaded_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# clock port and edge behind a clock pin, through buffers, inverters and clock gates
proc clock_source {inst} {
  set master [$inst getMaster]
  set inverted [expr {[$master findMTerm CLK_N] ne "NULL"}]
  set net [pin_net $inst [expr {$inverted ? "CLK_N" : "CLK"}]]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "the clock pin of [$inst getName] is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {__s?dlclkp_} $cell]} {
      set net [pin_net [$driver getInst] CLK]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate} $cell]} {
      set net [pin_net [$driver getInst] A]
    } elseif {[regexp {__(clk)?inv_} $cell]} {
      set net [pin_net [$driver getInst] A]
      set inverted [expr {!$inverted}]
    } else {
      error "the clock of [$inst getName] passes through $cell ([[$driver getInst] getName])"
    }
  }
  error "the clock of [$inst getName] is deeper than $depth cells"
}

proc is_first_stage {name} {
  regexp {(^|/)stage_1(\$|$)} $name
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock gate test enables
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend gates $inst
  }
}
set ties {}
set moved 0
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  set old [$test_enable getNet]
  # tied or open test enables move, the rest are scan_en already, possibly behind its buffers
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && ![regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend ties [$old getName]
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr moved
}
foreach name [lsort -unique $ties] {
  remove_unloaded $name
}

# scan ports
set scan_inputs {}
set scan_outputs {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL"} {
    error "scan_in\[$index\] has no scan_out\[$index\]"
  }
  lappend scan_inputs [$block findBTerm "scan_in\[$index\]"]
  lappend scan_outputs $output
}
set chain_count [llength $scan_inputs]
if {$chain_count == 0} {
  error "no scan_in ports"
}

# flops by clock domain and edge
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  dict lappend groups [join [clock_source $inst] " "] $inst
}
if {[dict size $groups] > $chain_count} {
  error "[dict size $groups] clock domains and edges for $chain_count chains"
}

# chains go to the group with the longest chains until all are given out
set keys [lsort [dict keys $groups]]
set share [dict create]
foreach key $keys {
  dict set share $key 1
}
for {set given [llength $keys]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length -1
  foreach key $keys {
    set flops [llength [dict get $groups $key]]
    set length [expr {($flops + [dict get $share $key] - 1) / [dict get $share $key]}]
    if {$length > $longest_length} {
      set longest $key
      set longest_length $length
    }
  }
  dict incr share $longest
}

# Each chain starts and ends on the free flops nearest its scan pins, because the paths from
# scan_in and to scan_out are also timed in functional mode, against the 12.5 ns core period.
# The rest of a group is cut into stripes of equal count from west to east, and a chain runs up
# the west half of its stripe and down the east half in bands of rows in between.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$scan_band_rows * $row_height}]

# synchronizer stages stay inside a chain
proc take_nearest {units_name pin} {
  upvar 1 $units_name units
  lassign [center $pin] pin_x pin_y
  set nearest -1
  set nearest_distance 0
  for {set unit 0} {$unit < [llength $units]} {incr unit} {
    set inst [lindex $units $unit 1]
    if {[regexp {(^|/)stage_[12](\$|$)} [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $unit
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    error "no flop left to end a chain at [$pin getName]"
  }
  set inst [lindex $units $nearest 1]
  set units [lreplace $units $nearest $nearest]
  return $inst
}

proc serpentine {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] [expr {$upward ? $along : -$along}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chains {}
set chain_clocks {}
foreach key $keys {
  # a first stage rides just ahead of its second stage, so it never ends a chain
  set second_stages [dict create]
  foreach inst [dict get $groups $key] {
    if {[regexp {^(.*/)stage_2(\$|$)} [$inst getName] -> prefix]} {
      dict set second_stages $prefix $inst
    }
  }
  set leaders [dict create]
  set units {}
  foreach inst [dict get $groups $key] {
    if {[regexp {^(.*/)stage_1(\$|$)} [$inst getName] -> prefix] && [dict exists $second_stages $prefix]} {
      dict lappend leaders [[dict get $second_stages $prefix] getName] $inst
    } else {
      lassign [center $inst] x y
      lappend units [list $x $inst]
    }
  }
  set stripes [dict get $share $key]
  set heads {}
  set tails {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set index [expr {[llength $chains] + $stripe}]
    lappend heads [take_nearest units [lindex $scan_inputs $index]]
    lappend tails [take_nearest units [lindex $scan_outputs $index]]
  }
  set units [lsort -integer -index 0 $units]

  # stripes are split by flop count, a second stage counting with its first stages
  proc unit_weight {leaders inst} {
    set weight 1
    if {[dict exists $leaders [$inst getName]]} {
      incr weight [llength [dict get $leaders [$inst getName]]]
    }
    return $weight
  }
  set weights {}
  set total 0
  foreach entry $units {
    set weight [unit_weight $leaders [lindex $entry 1]]
    lappend weights $weight
    incr total $weight
  }
  foreach inst [concat $heads $tails] {
    incr total [unit_weight $leaders $inst]
  }
  set unit 0
  set counted 0
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    incr counted [unit_weight $leaders [lindex $heads $stripe]]
    incr counted [unit_weight $leaders [lindex $tails $stripe]]
    set bound [expr {($stripe + 1) * $total / $stripes}]
    set members {}
    while {$unit < [llength $units] && ($stripe == $stripes - 1 || $counted + [lindex $weights $unit] <= $bound)} {
      lappend members [lindex $units $unit 1]
      incr counted [lindex $weights $unit]
      incr unit
    }
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [list [lindex $heads $stripe]] \
      [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $members $half end] $band 0] \
      [list [lindex $tails $stripe]]]
    set chain {}
    foreach inst $order {
      if {[dict exists $leaders [$inst getName]]} {
        lappend chain {*}[dict get $leaders [$inst getName]]
      }
      lappend chain $inst
    }
    if {[is_first_stage [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    lappend chains $chain
    lappend chain_clocks $key
  }
}

# stitching
file mkdir $out_dir/scan
set report [open $out_dir/scan/chains.tsv w]
puts $report "chain\tposition\tflop\tclock\tedge"
set index 0
foreach chain $chains clock $chain_clocks scan_input $scan_inputs scan_output $scan_outputs {
  set length [llength $chain]
  if {$length > $scan_chain_limit} {
    error "chain $index has $length flops, over the limit of $scan_chain_limit"
  }
  if {[is_first_stage [[lindex $chain end] getName]]} {
    error "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
  }

  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_input getName]]
    $scan_input connect $previous
  }
  set position 0
  set wire 0
  set from [center $scan_input]
  foreach inst [concat $chain [list $scan_output]] {
    lassign $from x0 y0
    set from [center $inst]
    lassign $from x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
    puts $report "$index\t$position\t[$inst getName]\t[join $clock \t]"
    incr position
  }

  # the tie that held scan_out low goes
  set tie [$scan_output getNet]
  if {$tie ne "NULL"} {
    set tie [$tie getName]
    $scan_output disconnect
  }
  $scan_output connect $previous
  remove_unloaded $tie
  puts [format "scan: chain %2d %s %s, %d flops, %.0f um from pin to pin" $index {*}$clock $length [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  incr index
}
close $report
puts "scan: $chain_count chains stitched, $moved clock gate test enables moved to scan_en"

write_verilog $out_dir/scan/$design.v
