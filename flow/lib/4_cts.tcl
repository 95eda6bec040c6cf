# Clock tree stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/tree.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/$level/setup.tcl

load_stage 3_place $repair_corners
estimate_parasitics -placement

# Build the level's tree
source $flow_root/flow/$level/clock.tcl

# Stitch the chains again in leaf order
write_scan_report [restitch_by_leaf $scan_plan] $build_dir/4_cts_scan.rpt

# Read the constraints again
# The port budgets count from the mean arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_constraints $sdc_files
estimate_parasitics -placement
foreach clock $tree_clocks {
  foreach corner $repair_corners {
    report_tree $clock $corner
  }
}

# Repair setup and hold at both corners
# The output delays are first counted as sign-off counts them.
align_output_delays [lindex $repair_corners 0] [lindex $repair_corners end]
hold_kept_cells 1
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$hold_on_estimates} {
  repair_timing -hold -hold_margin $hold_margin
}
hold_kept_cells 0
keep_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at each corner
report_corner_slack cts
foreach clock $tree_clocks {
  foreach corner $repair_corners {
    report_tree $clock $corner
  }
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build_dir/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build_dir/4_cts_hold.rpt
report_design_area
report_vt_share

check_constraints
check_macros
global_connect
check_supplies
save_stage 4_cts
finish_checks cts
