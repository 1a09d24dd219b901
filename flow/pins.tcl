source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $out_dir/macros/$design.odb
set block [ord::get_db_block]

# port bits in name order, bus bits from 0 up
proc bits {args} {
  set found {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        if {![regexp {\[([0-9]+)\]$} $name -> index]} {
          set index 0
        }
        lappend group [list $name $index]
      }
    }
    if {[llength $group] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 $group] {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

# spreads pins evenly over one or more stretches of one edge, in order, and refuses a pitch under two tracks
proc place_run {pins edge layer spans} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $pins]
  set pitch [expr {$length / $count}]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set track [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  if {$pitch < 2 * $track} {
    error [format "%d pins on the %s edge need %.1f um of %s, the stretches give %.1f um" $count $edge [expr {2 * $track * $count}] $layer $length]
  }
  set index 0
  foreach span $spans {
    lassign $span from to
    for {set along [expr {$from + $pitch / 2}]} {$along < $to && $index < $count} {set along [expr {$along + $pitch}]} {
      switch $edge {
        west  { set location [list 0 $along] }
        east  { set location [list $width $along] }
        south { set location [list $along 0] }
        north { set location [list $along $height] }
      }
      place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -force_to_die_boundary
      incr index
    }
  }
  puts [format "pins: %3d on the %s edge, %s, %s, pitch %.2f um" $count $edge $layer [join [lmap span $spans {format "%.1f-%.1f" {*}$span}] ", "] $pitch]
}

lassign [core_box] x0 y0 x1 y1
lassign [macro_box u_bank_0] bank0_x north_bottom bank0_right -
lassign [macro_box u_bank_1] bank1_x - bank1_right -
lassign [macro_box u_bank_2] bank2_x - - -
lassign [macro_box u_bank_3] - - - south_top
lassign [macro_box u_psum] - - - psum_top
set clock_slot [expr {($bank1_right + $bank2_x) / 2}]

# gathers on the west edge, level with the gather loader
set keep_clear 10.0
place_run [bits gather_tvalid gather_tready gather_tlast gather_tuser gather_tdata*] west met3 \
  [list [list [expr {$south_top + $keep_clear}] [expr {$north_bottom - $keep_clear}]]]

# voxels on the east edge, in the mouth of the channel above the partial sums
place_run [bits voxel_tvalid voxel_tready voxel_tlast voxel_tdata*] east met3 \
  [list [list [expr {$psum_top + $macro_halo}] [expr {$north_bottom - $macro_halo}]]]

# core clock and reset on the north edge in the gap between the second and third banks, over the middle of the spine
place_run [bits core_clk core_rst_n] north met2 \
  [list [list [expr {$clock_slot - 5.0}] [expr {$clock_slot + 5.0}]]]

# AHB-Lite, interrupt and the fabric clock and reset on the north edge over the west column, next to the
# register file. Pins over the gap between the first two banks would bring their wires down the gap into the
# channel above the spine, where the router ran out of tracks.
place_run [bits fabric_clk fabric_rst_n hsel htrans* hwrite hsize* hready hreadyout hresp hwdata* haddr* hrdata* \
  irq hburst* hprot* hmastlock] north met2 \
  [list [list [expr {$x0 + 2.0}] [expr {$bank0_x - $macro_halo}]]]

# scan on the south edge of the west column
place_run [bits scan_mode scan_en scan_in* scan_out*] south met2 \
  [list [list [expr {$x0 + 2.0}] [expr {$bank0_x - $macro_halo}]]]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

checkpoint pins
