# Top clock trees

# Size the trees for M5 wires
set_wire_rc -clock -layer M5

# Build both trees
# One tree for each clock from its port. The partitions' clock pins are sinks
# whose timing views carry their own insertion delay, so the builder delays
# the top's registers to match it; each pin is then delayed below. A branch
# for each partition was judged and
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

# Internal clock insertion of a hardened partition, from its view
# The view gives the earliest and latest insertion as the min_clock_tree_path
# and max_clock_tree_path arcs of the clock pin, in ps; the first entry of
# each table, at the sharpest clock edge, is taken. The aim "latest" gives
# the latest, "middle" the midpoint of the two.
proc block_insertion {lib_file pin_name aim} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit : "1ps"} $text]} {
    error "clock: $lib_file does not give its times in ps"
  }
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "clock: $lib_file has no pin $pin_name"
  }
  set text [string range $text $start end]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $side]
    if {![regexp $pattern $text -> value]} {
      error "clock: $lib_file gives no ${side}_clock_tree_path on $pin_name"
    }
    set insertion($side) $value
  }
  switch -- $aim {
    latest {return $insertion(max)}
    middle {return [expr {($insertion(min) + $insertion(max)) / 2.0}]}
    earliest {return $insertion(min)}
  }
  error "clock: aim $aim is latest, middle or earliest"
}

# Delay each partition's clock pin until its flip-flops meet the top's
# registers
# The tree builder balances a partition's latest flip-flop to the top's
# registers at best, and where the partition's branch is short it leaves the
# pin earlier still. A partition's outputs leave from its earliest
# flip-flops (a slice's lane flip-flops sit at its min_clock_tree_path), so
# every path from the partition into a top register then needs hold
# buffers. Each clock pin gets buffers in front of it, one at a time, while
# a buffer brings the flip-flops that the aim names (earliest, middle or
# latest, from the view's clock tree path arcs) nearer to the mean arrival
# at the top's registers at the given corner.
proc balance_block_clocks {clock corner buffer_master aim} {
  global block_views
  set block [ord::get_db_block]
  set arrivals [dict values [register_arrivals $clock $corner]]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set lib_file ""
    foreach {lef lib} $block_views {
      if {[string match "${master}_*.lib" [file tail $lib]]} {
        set lib_file [block_lib $lib $corner]
      }
    }
    if {$lib_file eq ""} {
      error "clock: no timing view for $master"
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {[llength $pin] == 0 || ![get_property $pin is_clock]} {
        continue
      }
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      set latest [block_insertion $lib_file $pin_name $aim]
      set before $arrival
      set count 0
      while {$count < 8} {
        set gap [expr {$target - $arrival - $latest}]
        set outer_net [$iterm getNet]
        set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pin \
          -buffer_name clkdelay_[$inst getName]_[expr {$count + 1}] -net_name clknet_delay_[$inst getName]_[expr {$count + 1}]]
        set inner_net [$iterm getNet]
        $inner_net setSigType CLOCK
        estimate_parasitics -placement
        set now [rise_arrival $pin $clock $corner]
        # Keep the buffer only where it brings the flip-flops nearer
        if {abs($target - $now - $latest) >= abs($gap)} {
          set buffer_inst [[$inner_net getFirstOutput] getInst]
          $iterm disconnect
          $iterm connect $outer_net
          odb::dbInst_destroy $buffer_inst
          odb::dbNet_destroy $inner_net
          estimate_parasitics -placement
          break
        }
        incr count
        incr added
        set arrival $now
      }
      puts [format "clock: %s/%s at %s from %.1f to %.1f ps with %d buffers, aimed flip-flop %.1f ps against the registers' mean %.1f ps" \
        [$inst getName] $pin_name $corner $before $arrival $count [expr {$arrival + $latest}] $target]
    }
  }
  return $added
}

# Delay the partitions' clock pins
# The builder left the walker's and the slices' flip-flops up to about
# 40 ps (SS) ahead of the top's registers, and a partition's earliest
# flip-flops, which drive its outputs, about 60 ps further ahead. The paths
# from them into the top's lane, count, broadcast and read-data registers
# then took over 900 hold buffers on a development build. Each pin is now
# delayed until the partition's earliest flip-flops meet the registers'
# mean at SS; its latest then come up to about 60 ps after the registers,
# where the paths from the top into the partitions kept 18 ps or more of
# hold at FF on that build (Doc: Clocking, Partition clock pins).
set ::clock_tree_built 1
read_constraints $sdc_files
estimate_parasitics -placement
set delay_buffers [balance_block_clocks clk_core slow BUFx4_ASAP7_75t_L earliest]
puts "clock: $delay_buffers buffers delay the partitions' clock pins"
foreach corner $repair_corners {
  report_macro_clocks clk_core $corner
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
