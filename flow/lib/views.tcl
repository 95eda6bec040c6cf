# Partition views

source [file join [file dirname [info script]] procs.tcl]
source $flow_root/flow/$level/setup.tcl

# Read the routed partition at one corner
# Each corner gets a session of its own, because with several corners loaded
# every model takes the slow clock-to-output. The constraints leave out their
# driving cells when partition_views is set, because the model would count
# the clock port's driver into every arc.
set corner $::env(FLOW_CORNER)
set ::partition_views 1
set ::clock_tree_built 1
load_stage 6_final [list $corner]
read_spef $build_dir/6_final.spef

# Write the timing model, and the abstract once
write_timing_model -library_name ${top}_$corner $build_dir/${top}_$corner.lib
puts "views: wrote ${top}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
  puts "views: wrote $top.lef"
}
