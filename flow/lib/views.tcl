# Partition views

source [file join [file dirname [info script]] procs.tcl]
source $flow_root/flow/$level/setup.tcl

# Read the placed partition
# The constraints leave out their driving cells when partition_views is set,
# because the timing model would count the clock port's driver into every arc.
set ::partition_views 1
load_stage 3_place
estimate_parasitics -placement

# Write the abstract and the slow-corner timing model
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
write_timing_model -library_name ${top}_slow $build_dir/${top}_slow.lib
puts "views: wrote $build_dir/$top.lef and ${top}_slow.lib"
