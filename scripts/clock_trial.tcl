# Clock stage trial of the top

# Times the top's clock stage database in one mode at both repair corners on
# placement estimates, and in the functional mode runs the route stage's
# hold repair on a copy, with its margin and options, so that the hold
# buffers it would add can be counted before routing. Nothing is saved but
# the trial netlist. TRIAL_MODE is func or shift, TRIAL_OUT the folder, and
# TRIAL_PADDING, if set, replaces the level's hold_padding (keep for the
# router's default, which pads ends that meet the margin too).
source [file join [file dirname [info script]] .. flow lib procs.tcl]
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/$level/setup.tcl

set mode $::env(TRIAL_MODE)
set out $::env(TRIAL_OUT)
set ::clock_tree_built 1
load_stage 4_cts $repair_corners
estimate_parasitics -placement
report_corner_slack "clock_trial: $mode"
if {$mode eq "func"} {
  if {[info exists ::env(TRIAL_PADDING)]} {
    set hold_padding $::env(TRIAL_PADDING)
  }
  set hold_repair_options {}
  run_hook hold_repair
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  report_corner_slack "clock_trial: func after hold repair"
  write_verilog $out/clock_trial.v
  puts "clock_trial: wrote $out/clock_trial.v"
}
