# Trial clock structures of the top: a branch for each partition

# Doc: Clocking, Structures judged. Sourced by clock.tcl when
# FLOW_CLOCK_BRANCHES is data or early. Each of the top's registers that
# exchanges data with a partition joins the branch of the partition whose pin
# it lies nearest to. A branch starts at a buffer beside the partition's
# clock pin, which drives that pin and the tree of the branch's registers, so
# that the two clock paths of a path across the boundary part there. The
# branches are built first, each balanced to its partition's view, and the
# trunk then balances the branch buffers by the time behind them. With early,
# the registers that a partition's outputs reach are also asked to come
# 20 ps before the rest of their branch.
set branch_buffer BUFx16f_ASAP7_75t_L
set early_registers_ps -20

# Registers of the top that a data pin of a partition reaches, or that reach
# one, as a dict of register name to a list of partition and distance in um
proc partition_neighbours {} {
  set block [ord::get_db_block]
  set neighbours {}
  foreach partition [all_macros] {
    set partition_name [$partition getName]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* $pin_name]} {
        continue
      }
      set pin [get_pins -quiet $partition_name/$pin_name]
      if {[llength $pin] == 0 || [get_property $pin is_clock]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set ends [get_fanout -from $pin -endpoints_only]
      } else {
        set ends [get_fanin -to $pin -startpoints_only]
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach end $ends {
        set name [get_full_name $end]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        dict lappend neighbours [$inst getName] [list $partition_name $distance]
      }
    }
  }
  return $neighbours
}

# Registers of each branch, as a dict of partition name to register names
proc branch_registers {} {
  set branches {}
  dict for {register candidates} [partition_neighbours] {
    set nearest [lindex [lsort -real -index 1 $candidates] 0]
    dict lappend branches [lindex $nearest 0] $register
  }
  return $branches
}

# The clock pin of a partition, as an iterm
proc partition_clock_pin {partition} {
  set iterm [$partition findITerm clk_core]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock: [$partition getName] has no connected clk_core pin"
  }
  return $iterm
}

# Build one branch: a buffer beside the partition's clock pin, whose net
# drives that pin and the clock pins of the branch's registers
proc build_branch {partition registers buffer_master} {
  set block [ord::get_db_block]
  set name [$partition getName]
  set clock_pin [partition_clock_pin $partition]
  set root [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_branch_$name]
  set net [odb::dbNet_create $block clknet_branch_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  foreach register $registers {
    set register_clock [[$block findInst $register] findITerm CLK]
    $register_clock disconnect
    $register_clock connect $net
  }
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: branch of %s at (%.1f, %.1f) um with %d registers" $name [microns $x] [microns $y] [llength $registers]]
  return [$net getName]
}

# Sinks of a clock net behind the tree's buffers and inverters, as iterms
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Arrival at each branch's partition pin and at the branch's registers
proc report_branches {clock corner} {
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_branch_(\S+)$} [$net getName] -> partition]} {
      continue
    }
    set pin_arrival [rise_arrival [get_pins $partition/clk_core] $clock $corner]
    set arrivals {}
    foreach iterm [tree_sinks $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0 || $pin_arrival eq ""} {
      puts "clock: branch of $partition at $corner has no timed registers or pin"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock: branch of %s at %s, pin at %.1f ps, %d registers %.1f to %.1f ps (mean %.1f, %.1f after the pin)" \
      $partition $corner $pin_arrival [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $mean [expr {$mean - $pin_arrival}]]
  }
}

# Registers that a partition's output reaches
proc registers_after_partitions {} {
  set block [ord::get_db_block]
  set found {}
  foreach partition [all_macros] {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet [$partition getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 0} {
        continue
      }
      foreach end [get_fanout -from $pin -endpoints_only] {
        set name [get_full_name $end]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

set branch_nets {}
dict for {partition registers} [branch_registers] {
  lappend branch_nets [build_branch [[ord::get_db_block] findInst $partition] $registers $branch_buffer]
}
detailed_placement
global_connect
if {$clock_branches eq "early"} {
  set early [registers_after_partitions]
  foreach register $early {
    set_clock_latency $early_registers_ps [get_pins $register/CLK]
  }
  set tree_latency_as_skew 1
  puts "clock: [llength $early] registers after a partition asked for $early_registers_ps ps"
}
foreach tree_nets [list $branch_nets {clk_core clk_fabric}] {
  set tree_options [list -clk_nets $tree_nets]
  run_hook clock_tree
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L {*}$tree_options
}
foreach corner {slow fast} {
  report_branches clk_core $corner
}
