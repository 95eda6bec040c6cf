# Top floorplan

set walker [find_macros mre_walker *]
set slices [find_macros mre_slice *]
if {[llength $walker] != 1 || [llength $slices] != 4} {
  error "floorplan: expected one walker and four slices, found [llength $walker] and [llength $slices]"
}
set walker_width [microns [[[lindex $walker 0] getMaster] getWidth]]
set walker_height [microns [[[lindex $walker 0] getMaster] getHeight]]
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]

# Channels in um, at most 12 between partitions and to the die edge
# The core reaches the die edge, so the edge channel holds the pin registers.
set channel 10.8
set edge 10.8

# Die from the row of slices and the walker above them
set die_width [expr {ceil((2 * $edge + 4 * $slice_width + 3 * $channel) / 0.216) * 0.216}]
set die_height [expr {ceil((2 * $edge + $slice_height + $channel + $walker_height) / 0.27) * 0.27}]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Slices along the south edge, slice 0 to the west
# A partition's pins lie on the M4 and M5 tracks of its own die, so its
# origin goes on a multiple of both the track pitch and the site and row
# grid: 0.432 um in x, and 2.16 um in y, rounded up.
proc place_block {inst x y} {
  $inst setOrient R0
  $inst setLocation [dbu [snap $x 0.432]] [dbu [expr {ceil($y / 2.16 - 1e-6) * 2.16}]]
  $inst setPlacementStatus FIRM
}

for {set slice 0} {$slice < 4} {incr slice} {
  set inst [lindex $slices $slice]
  place_block $inst [expr {$edge + $slice * ($slice_width + $channel)}] $edge
}

# Walker above the slices at the east, the top's own region north-west
set walker_x [expr {$die_width - $edge - $walker_width}]
set walker_y [expr {$edge + $slice_height + $channel}]
place_block [lindex $walker 0] $walker_x $walker_y

# Pins
# Descriptor and release north above the walker's own pins, each slice's
# lanes and port readies south under it, and the AHB-Lite slave, clocks,
# resets and scan west beside the top's own region.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc bus_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set walker_middle [expr {$walker_x + $walker_width / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $walker_x $walker_middle] -pin_names [port_names {desc_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $walker_middle $die_width] -pin_names [port_names {rel_*}]
for {set slice 0} {$slice < 4} {incr slice} {
  set left [expr {$edge + $slice * ($slice_width + $channel)}]
  set third [expr {$slice_width / 3}]
  foreach lane [list [expr {2 * $slice}] [expr {2 * $slice + 1}]] start [list $left [expr {$left + 1.7 * $third}]] {
    set names [concat [list "lane_valid\[$lane\]"] [bus_bits lane_data [expr {96 * $lane}] [expr {96 * $lane + 95}]]]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start [expr {$start + 1.3 * $third}]] -pin_names $names
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$left + 1.3 * $third}] [expr {$left + 1.7 * $third}]] \
    -pin_names [bus_bits port_ready [expr {16 * $slice}] [expr {16 * $slice + 15}]]
}
set_io_pin_constraint -region left:* -pin_names [port_names {ahb_* clk_* rst_* scan_*}]

# Keep the north and south pins off the M5 straps
# The core reaches the die edge, so the grid, which is built after the
# pins, runs each VDD and VSS pair of M5 straps over the pins there.
set strap_pair [expr {2 * [dict get $m5_straps width] + [dict get $m5_straps spacing]}]
set exclusions {}
for {set x [dict get $m5_straps offset]} {$x < $die_width} {set x [expr {$x + [dict get $m5_straps pitch]}]} {
  set interval [format "%.3f-%.3f" [expr {$x - 0.1}] [expr {$x + $strap_pair + 0.1}]]
  lappend exclusions -exclude top:$interval -exclude bottom:$interval
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2 -min_distance 0.2 {*}$exclusions
