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

# Read the constraints again on the extracted wires, as sign-off reads them,
# so that the port budgets count from the register that is nearest the mean
# clock arrival on those wires. On the estimated wires the top's took
# another register than sign-off's, and the flat timing of the levels then
# read a setup miss on a scan input that sign-off passes.
set repair_corners {slow}
read_extracted $build_dir/6_final.spef
write_sdc $build_dir/6_final_${mode}_$grade.sdc
puts "views: wrote 6_final_${mode}_$grade.sdc"
