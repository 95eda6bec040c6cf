# Node loop slack of the walker

# Take the layout from the environment
# LOOP_LAYOUT names a placed or routed DEF of the walker. LOOP_SPEF may name
# extracted parasitics, or else they are estimated from the placement.
# LOOP_MARGIN is the least slack in ps, 30 by default, which the base layout
# keeps for the hairpin change on the read data.
set project_root [file normalize [file join [file dirname [info script]] ..]]
set layout $::env(LOOP_LAYOUT)
set margin [expr {[info exists ::env(LOOP_MARGIN)] ? $::env(LOOP_MARGIN) : 30.0}]
puts "loop_slack: walker from $layout"

# Read the flow's settings and the slow-corner views
source $project_root/scripts/layout_views.tcl
read_flow_settings mre_walker
read_layout_views
read_slow_libraries
read_def $layout

# Find the node banks
set banks {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  puts "loop_slack: found [llength $banks] node banks, not 8"
  exit 1
}
set clock_pins {}
set loop_ends {}
foreach pin [get_pins -of_objects $banks] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "clk"} {
    lappend clock_pins $pin
  } elseif {[string match addr_in* $name] || $name eq "ce_in"} {
    lappend loop_ends $pin
  }
}
puts "loop_slack: [llength $clock_pins] bank clock pins, [llength $loop_ends] address and enable pins"

# Read the constraints
# The tree counts as built once the banks' clock pins no longer hang on the
# clock port's own net.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set bank_net [[[sta::sta_to_db_inst [lindex $banks 0]] findITerm clk] getNet]
set ::clock_tree_built [expr {$port_net ne $bank_net}]
puts "loop_slack: clock tree [expr {$::clock_tree_built ? "built" : "not built, clocks ideal"}]"
read_sdc $project_root/constraints/mre_walker_func.sdc

# Annotate the wires
if {[info exists ::env(LOOP_SPEF)]} {
  puts "loop_slack: parasitics from $::env(LOOP_SPEF)"
  read_spef $::env(LOOP_SPEF)
} else {
  puts "loop_slack: parasitics estimated from the placement"
  estimate_wires
}

# Report the worst loop path
set paths [find_timing_paths -from $clock_pins -to $loop_ends -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "loop_slack: no path from a bank clock pin to a bank address or enable pin"
  exit 1
}
set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
report_checks -from $clock_pins -to $loop_ends -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts [format "loop_slack: node loop slack %.1f ps at the slow corner, %.1f ps required" $slack $margin]
if {$slack < $margin} {
  puts "loop_slack: FAILED"
  exit 1
}
puts "loop_slack: passed"
exit 0
