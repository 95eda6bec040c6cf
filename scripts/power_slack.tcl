# Worst setup slack of every cell

# Read the slow corner as the sign-off timer does
# POWER_LIBS, POWER_NETLIST, POWER_TOP, POWER_SPEF and POWER_SDC name the
# inputs, and POWER_OUT the table that is written. The SDC is the one that
# the sign-off run wrote back, in ns and fF.
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(POWER_SDC)
set_operating_conditions -analysis_type on_chip_variation
puts "power_slack: linked [llength [get_cells *]] cells"

# Take the worst slack over each cell's pins
# A pin that no constrained path passes reads as infinite and is written as
# inf.
set out [open $::env(POWER_OUT) w]
set worst_all 1e30
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
    continue
  }
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  set worst_all [expr {min($worst_all, $worst)}]
  puts $out "[get_full_name $cell]\t[expr {$worst > 1e29 ? "inf" : $worst}]"
}
close $out
puts "power_slack: worst setup slack $worst_all"
puts "power_slack: done"
