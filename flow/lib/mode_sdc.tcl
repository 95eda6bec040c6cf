# Constraints of one mode for the hand-off

source [file join [file dirname [info script]] procs.tcl]
source $flow_root/flow/$level/setup.tcl

# Read the routed level with the mode's constraints
# The constraints are written out as the tool resolved them, so that the
# hand-off copy needs none of the project's helper scripts.
set mode $::env(FLOW_MODE)
set grade $::env(core_grade)
set ::clock_tree_built 1
load_stage 6_final [list slow]
write_sdc $build_dir/6_final_${mode}_$grade.sdc
puts "views: wrote 6_final_${mode}_$grade.sdc"
