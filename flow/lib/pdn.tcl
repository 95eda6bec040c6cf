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

# Top grid
# Rails and M5 straps feed the top's own cells, and M8 and M9 cover the die.
# Straps of 1.6 um on M8 and M9 need 1.0 um between them, because the
# spacing rule grows with width and parallel length.
# Each partition's supply pins take via stacks from the crossing top strap:
# the slices' M5 pins from M8, the walker's M6 pins from M9.
proc top_grid {partition_layers} {
  connect_supplies
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_m5_straps
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  dict for {master layer} $partition_layers {
    set strap [expr {$layer eq "M5" ? "M8" : "M9"}]
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
      -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid $master -layers [list $layer $strap] -cut_pitch {0.078 0.078}
  }
  pdngen
}
