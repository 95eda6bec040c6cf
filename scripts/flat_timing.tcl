# Flat timing across the hierarchy

# Take the mode and corner from the environment
# FLAT_MODE is func or shift, FLAT_CORNER is slow or fast, and FLAT_BUILD
# names the folder of the routed levels. FLAT_PATHS boundary paths are listed
# for each partition and check, 3 by default. FLAT_SDC may name another file in place of
# the top's constraints of the mode.
set project_root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 3}]
set partitions {u_walker mre_walker u_slice0 mre_slice u_slice1 mre_slice u_slice2 mre_slice u_slice3 mre_slice}
set failures 0
puts "flat_timing: mode $mode at the $corner corner from $build"

proc fail {text} {
  global failures
  incr failures
  puts "flat_timing: FAIL  $text"
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "flat_timing: FAIL  missing $path"
    exit 1
  }
  return $path
}

# Read the cells of the corner
# The memories have typical views only, which serve at every corner under
# the 10% derate of the partitions' constraints.
set corner_tag [dict get {slow SS fast FF} $corner]
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty [need_file $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_AO_${flavour}_${corner_tag}_nldm_211120.lib.gz]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_OA_${flavour}_${corner_tag}_nldm_211120.lib.gz]
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty [need_file $liberty_dir/$macro.lib]
}

# Link the top with the partitions' own netlists
foreach level {mre_walker mre_slice mre_top} {
  read_verilog [need_file $build/$level/6_final.v]
}
link_design mre_top
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Annotate each level's extracted wires
read_spef [need_file $build/mre_top/6_final.spef]
foreach {instance level} $partitions {
  read_spef -path $instance [need_file $build/$level/6_final.spef]
}
# Fail on a loaded net without parasitics
# The annotation report also lists outputs that drive no net, which are
# counted but pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
  set unannotated 0
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts "flat_timing: no parasitics on $name"
  }
}
puts "flat_timing: $unannotated drivers without parasitics, $loaded of them with loads"
if {$loaded > 0} {
  fail "$loaded loaded nets have no parasitics"
}

# Read the top's constraints and the memory derates
# The derates come from the partitions' own files, so that the flat run
# weighs the memories exactly as the partitions do.
set ::clock_tree_built 1
set ::single_partition_view 0
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project_root/constraints/mre_top_$mode.sdc"}]
read_sdc [need_file $sdc]
foreach level {mre_walker mre_slice} {
  set file [open [need_file $project_root/constraints/${level}_$mode.sdc]]
  set text [read $file]
  close $file
  if {![regexp {\nforeach macro \{[^\}]*\} \{\n(?:[^\n]*set_timing_derate[^\n]*\n)+\}} $text block]} {
    fail "no memory derates in ${level}_$mode.sdc"
    continue
  }
  eval $block
}

# Report setup and hold
proc slack_figures {kind} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  return [list $worst $total]
}

lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns
puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# List the worst register paths across each partition boundary
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
foreach {instance level} $partitions {
  set boundary [get_pins -of_objects [get_cells $instance]]
  foreach {kind name} {max setup min hold} {
    set paths [find_timing_paths -from $registers_from -through $boundary -to $registers_to \
                 -path_delay $kind -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $name path crosses the boundary of $instance"
      continue
    }
    puts "flat_timing: worst $name paths across the boundary of $instance"
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
      puts [format "flat_timing:   %8.1f ps  %s -> %s" [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Report the slack of each interface of the data flow
# These figures argue the walker's place in the floorplan. The broadcast runs
# from the walker through one register of the top for each slice, and the
# credit and count returns come back through one register each. Each leg is
# reported on its own, with the register bus to every partition.
proc report_leg {name instance args} {
  foreach kind {max min} {
    set path [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $path] == 0} {
      fail "no path for the $name leg of $instance"
      continue
    }
    puts [format "flat_timing: interface %-22s %-9s %-5s %8.1f ps  %s -> %s" $name $instance \
            [dict get {max setup min hold} $kind] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

proc register_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
      fail "no register $pattern"
    }
    foreach cell $found {
      lappend cells $cell
    }
  }
  return $cells
}

set bcast_width [expr {[llength [get_pins u_slice0/bcast_data*]]}]
set count_width [expr {[llength [get_pins u_slice0/count_data*]]}]
for {set slice 0} {$slice < 4} {incr slice} {
  set instance u_slice$slice
  set broadcast_registers [list "bcast_valid\[$slice\]*"]
  for {set bit 0} {$bit < $bcast_width} {incr bit} {
    lappend broadcast_registers "bcast_data\[[expr {$slice * $bcast_width + $bit}]\]*"
  }
  set return_registers [list "credit_node\[$slice\]*" "credit_packet\[$slice\]*" "count_valid\[$slice\]*"]
  for {set bit 0} {$bit < $count_width} {incr bit} {
    lappend return_registers "count_data\[[expr {$slice * $count_width + $bit}]\]*"
  }
  report_leg "broadcast, walker to top" $instance -through [get_pins u_walker/bcast_*] -to [register_cells $broadcast_registers]
  report_leg "broadcast, top to slice" $instance -through [get_pins $instance/bcast_*]
  report_leg "return, slice to top" $instance -through [get_pins "$instance/credit_* $instance/count_*"]
  report_leg "return, top to walker" $instance -from [register_cells $return_registers] -through [get_pins "u_walker/credit_* u_walker/count_*"]
  report_leg "register bus" $instance -through [get_pins $instance/cfg_*]
}
report_leg "register bus" u_walker -through [get_pins u_walker/cfg_*]

# Judge the slack
if {$setup_wns eq "" || $hold_wns eq ""} {
  fail "no slack found"
} else {
  if {$setup_wns < 0} {
    fail [format "setup slack %.1f ps" $setup_wns]
  }
  if {$hold_wns < 0} {
    fail [format "hold slack %.1f ps" $hold_wns]
  }
}
if {$failures > 0} {
  puts "flat_timing: FAILED, $failures findings"
  exit 1
}
puts "flat_timing: passed"
exit 0
