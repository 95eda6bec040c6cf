# Top clock trees

# Size the trees for M5 wires
set_wire_rc -clock -layer M5

# Build both trees
# One tree for each clock from its port. The partitions' clock pins are sinks
# whose timing views carry their own insertion delay, so the builder delays
# the top's registers to match it. A branch for each partition was judged and
# rejected (Doc: Clocking, Structures judged); FLOW_CLOCK_BRANCHES = data or
# early builds it again from flow/mre_top/clock_branches.tcl.
set tree_skew 20
set clock_branches [expr {[info exists ::env(FLOW_CLOCK_BRANCHES)] ? $::env(FLOW_CLOCK_BRANCHES) : ""}]
if {$clock_branches in {data early}} {
  source [file join [file dirname [info script]] clock_branches.tcl]
} elseif {$clock_branches ne ""} {
  error "clock: FLOW_CLOCK_BRANCHES is data, early or empty, not $clock_branches"
} else {
  set tree_options {}
  run_hook clock_tree
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L {*}$tree_options
}

# Keep the port buffers through the repairs
# With the chains stitched again after the tree, the repair at this stage
# removed the buffers of ahb_hsel and ahb_htrans[1], and every port must meet
# a buffer. The buffer on each signal port is therefore held as it is. The
# scan ports are left free, because the chains are stitched again next.
set kept_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match scan_* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept_buffers
    }
  }
}
puts "clock: $kept_buffers port buffers held through the repairs"
