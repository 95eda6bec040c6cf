# Flow and sign-off slack by endpoint

source [file join [file dirname [info script]] .. flow lib procs.tcl]
source $flow_root/flow/$level/setup.tcl

# Name the sign-off run of the same layout and grade
# The router's "before" reading takes the output delays as the constraints
# give them, and its "after" reading counts them as sign-off does
# (align_output_delays), which is what the final stage reports.
set signoff_run $::env(AGREEMENT_SIGNOFF)
set count [expr {[info exists ::env(AGREEMENT_COUNT)] ? $::env(AGREEMENT_COUNT) : 20}]
set table_file [expr {[info exists ::env(AGREEMENT_OUT)] ? $::env(AGREEMENT_OUT) : "$build_dir/agreement.txt"}]
set checks [list setup max [lindex $repair_corners 0] SS hold min [lindex $repair_corners end] FF]

# Worst slack of each endpoint in ps
proc flow_slacks {side corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  return $slacks
}

proc signoff_slacks {file side} {
  set slacks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    set end [lindex $fields 5]
    set slack [expr {[lindex $fields 4] * 1000.0}]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  close $handle
  return $slacks
}

# Load the final layout
set ::clock_tree_built 1
load_stage 6_final $repair_corners

# Read each check three ways
foreach {check side corner signoff_corner} $checks {
  set tsv $signoff_run/timing/func/$signoff_corner/sta.tsv
  if {![file exists $tsv]} {
    error "agreement: no sign-off timing at $tsv"
  }
  puts "agreement: $check at $corner, reading $tsv"
  set readings($check,signoff) [signoff_slacks $tsv $side]
  read_extracted $build_dir/6_final.spef
  set readings($check,router) [flow_slacks $side $corner]
  align_output_delays $corner $corner
  set readings($check,aligned) [flow_slacks $side $corner]
}

# Write the worst endpoints of either reading
set table [open $table_file w]
puts $table "$level, sign-off run [file tail $signoff_run], slack in ps"
foreach {check side corner signoff_corner} $checks {
  set signoff $readings($check,signoff)
  set router $readings($check,router)
  set aligned $readings($check,aligned)
  set ranked {}
  dict for {end slack} $router {
    if {[dict exists $signoff $end]} {
      lappend ranked [list [expr {min($slack, [dict get $signoff $end])}] $end]
    }
  }
  set missing [expr {[dict size $router] - [llength $ranked]}]
  puts $table ""
  puts $table "$check at $corner ($signoff_corner), the $count endpoints with least slack in either reading"
  puts $table [format "%-48s %9s %9s %7s %9s %7s" endpoint sign-off before diff after diff]
  set worst_before 0.0
  set worst_after 0.0
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    set end [lindex $item 1]
    set reference [dict get $signoff $end]
    set before [dict get $router $end]
    set after [dict get $aligned $end]
    set worst_before [expr {max($worst_before, abs($before - $reference))}]
    set worst_after [expr {max($worst_after, abs($after - $reference))}]
    puts $table [format "%-48s %9.1f %9.1f %7.1f %9.1f %7.1f" $end $reference $before [expr {$before - $reference}] $after [expr {$after - $reference}]]
  }

  # Compare every endpoint too
  set all_before 0.0
  set all_after 0.0
  foreach item $ranked {
    set end [lindex $item 1]
    set reference [dict get $signoff $end]
    set all_before [expr {max($all_before, abs([dict get $router $end] - $reference))}]
    set all_after [expr {max($all_after, abs([dict get $aligned $end] - $reference))}]
  }
  puts $table [format "largest difference: %.1f ps before, %.1f ps after in these; %.1f and %.1f over all %d endpoints (%d not in sign-off)" \
    $worst_before $worst_after $all_before $all_after [llength $ranked] $missing]
  puts "agreement: $check at $corner, largest difference [format %.1f $worst_before] ps before, [format %.1f $worst_after] ps after"
}
close $table
puts "agreement: wrote $table_file"
