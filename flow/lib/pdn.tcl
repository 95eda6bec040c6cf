# Power grids

# M5 straps of every grid, a VDD and VSS pair at each pitch
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

proc add_m5_straps {} {
  global m5_straps
  add_pdn_stripe -grid core -layer M5 -width [dict get $m5_straps width] -spacing [dict get $m5_straps spacing] \
    -pitch [dict get $m5_straps pitch] -offset [dict get $m5_straps offset]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid
# Rails on M1 and M2, straps on M5, and on M6 for the walker. The top layer
# becomes the supply pins that the top reaches from above. The SRAM supply
# pins run across each macro on M4 and take vias from the M5 straps.
proc partition_grid {top_layer macro_masters} {
  connect_supplies
  define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_m5_straps
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  if {$top_layer eq "M6"} {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M5 M6}
  }

  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid macros -layers {M4 M5}
  pdngen
}

# Offset of the top's M8 pairs, whose first strap starts 0.12 um above the
# top of a pin pair of the partitions joined from M9 (pins on M6, parallel to M8)
proc m8_offset {partition_layers pitch} {
  set block [ord::get_db_block]
  set offsets {}
  dict for {master layer} $partition_layers {
    if {$layer ne "M6"} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set y [lindex [$inst getLocation] 1]
      set top 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} { set top [expr {max($top, [$box yMax])}] }
          }
        }
      }
      set first [expr {[microns [expr {$y + $top}]] + 0.12 + 0.8}]
      lappend offsets [format %.3f [expr {fmod($first, $pitch)}]]
    }
  }
  set offsets [lsort -unique $offsets]
  if {[llength $offsets] > 1} { error "pdn: partitions on M6 need M8 offsets $offsets" }
  if {$offsets eq ""} { return 5.0 }
  puts "pdn: M8 pairs from $offsets um, between the M6 supply pins of the partitions"
  return $offsets
}

# Top grid
# Rails and M5 straps feed the top's own cells, and M8 and M9 cover the die.
# Straps of 1.6 um on M8 and M9 need 1.0 um between them, because the
# spacing rule grows with width and parallel length.
# Both layers carry the bump current across the die, so their pairs stand at
# the partitions' 5.4 um strap pitch, and a 16 um bump pad lands on two or
# three M9 straps of its rail.
# Each partition's supply pins take via stacks from the crossing top strap:
# the slices' M5 pins from M8, the walker's M6 pins from M9. The M6 pins run
# parallel to M8, so the M8 pairs stand in the 4.7 um between the walker's
# pin pairs, where the stacks from M9 leave them room.
# The deck allows M6 and M7 no wider than 0.64 um across their direction, so
# a stack can't pass either layer on one pad as large as its crossing. There
# its cuts stand apart, each on a pad of its own (split cuts), 0.128 um
# apart: pdngen grows each pad to the layer's least area, 0.054 um square on
# M6 and 0.07 um long on M7, and M6 pads that wide need 0.072 um between
# them. A whole crossing of 1.6 um then takes 12 cuts a layer. The walker's
# stacks take square V6 cuts, since the kit's bar cuts for 0.288 um M6 stand
# 34 nm apart, and the deck asks 45 nm.
set stack_split_pitch 0.128

proc top_grid {partition_layers} {
  global stack_split_pitch
  connect_supplies
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_m5_straps
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset [m8_offset $partition_layers 5.4]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -split_cuts [list M6 $stack_split_pitch M7 $stack_split_pitch]
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  dict for {master layer} $partition_layers {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
      -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
    if {$layer eq "M5"} {
      add_pdn_connect -grid $master -layers {M5 M8} -split_cuts [list M6 $stack_split_pitch M7 $stack_split_pitch]
    } else {
      # V8 keeps one array, at the least cut pitch that pdngen gives it
      add_pdn_connect -grid $master -layers {M6 M9} -cut_pitch {0.098 0.098} -split_cuts [list M7 $stack_split_pitch] \
        -dont_use_vias widePWR
    }
  }
  pdngen
}
