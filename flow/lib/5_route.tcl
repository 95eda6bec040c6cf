# Routing stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/tree.tcl
source $flow_root/flow/$level/setup.tcl

set ::clock_tree_built 1
load_stage 4_cts $repair_corners

# Long nets on fast layers
# The range is given again, on the buffered nets, in case the saved
# database has not kept it.
if {[info exists fast_layer_ports]} {
  keep_port_nets_on_layers $fast_layer_ports $fast_layers
}

# Global route
# The route stops with an error on any overflow, and the congestion report
# then shows where.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/5_route_congestion.rpt -congestion_iterations 100 -verbose
puts "route: global route done without overflow"

# Repair on the global routes
# The output delays are counted as sign-off counts them.
estimate_parasitics -global_routing
align_output_delays [lindex $repair_corners 0] [lindex $repair_corners end]
report_corner_slack global_route
global_route -start_incremental
hold_kept_cells 1
repair_design
hold_kept_cells 0
keep_port_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
hold_kept_cells 1
repair_timing -setup -setup_margin $setup_margin
if {$hold_on_estimates} {
  repair_timing -hold -hold_margin $hold_margin
}
hold_kept_cells 0
keep_port_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack global_route

# Antennas
repair_antennas
check_antennas

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# Repair on extracted wires
# The global routes foretell hold at the ports to within about 10 ps, so the
# ends that miss after extraction get one more round and the router mends
# the touched nets. A long scan hop that the routes made slower than the
# slew limit gets the same round. A level that keeps its hold repair for the extracted
# wires gets all of it here.
extract_corners $build_dir/5_route.spef
report_corner_slack detailed_route
set routed_hold_margin [expr {$hold_on_estimates ? $hold_margin / 2.0 : $hold_margin}]
# A level may ask this round for setup slack above zero (routed_setup_margin).
if {![info exists routed_setup_margin]} {
  set routed_setup_margin 0
}
set hold_repair_options {}
run_hook hold_repair
# List the ends under the hold margin at each corner, before the repair
foreach corner $repair_corners {
  report_checks -path_delay min -corner $corner -slack_max $routed_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 1 > $build_dir/5_route_hold_ends_$corner.rpt
}
set limit_misses [limit_miss_count]
puts "route: $limit_misses slew and capacitance misses after extraction"
# A repair's new wires can break a slew limit again, so a slew or
# capacitance miss that the first round leaves gets a second round.
for {set round 1} {$round <= 2} {incr round} {
  if {$round == 2 && $limit_misses == 0} {
    break
  }
  if {[worst_slack -min] < $routed_hold_margin || [worst_slack -max] < 0 || $limit_misses > 0} {
    global_route -start_incremental
    hold_kept_cells 1
    with_scan_en_free {repair_design}
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
    hold_kept_cells 0
    keep_port_buffers
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    extract_corners $build_dir/5_route.spef
    report_corner_slack repaired_route
    set limit_misses [limit_miss_count]
    puts "route: $limit_misses slew and capacitance misses after repair round $round"
  }
}

# Cell choice on the routed wires
# A level that gives vt_recover_margin swaps its SLVT cells back to LVT
# where the extracted wires leave that much setup slack.
if {[info exists vt_recover_margin]} {
  hold_kept_cells 1
  recover_vt $vt_recover_margin
  hold_kept_cells 0
  report_corner_slack vt_recovered
}

set violations [router_violations $build_dir/5_route_drc.rpt]
puts "route: $violations router violations"
if {$violations > 0} {
  check_fail "the router left $violations violations, listed in 5_route_drc.rpt"
}
check_antennas
check_port_buffers

report_design_area
global_connect
check_supplies
save_stage 5_route
finish_checks route
