# Flat timing across the hierarchy

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/scripts/flat_load.tcl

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
