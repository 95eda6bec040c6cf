# Clock tree procedures

# Take the memories' clock pins off their nets
# The tree builder would put the memories on a macro tree of their own,
# clocked well ahead of the flip-flops, so they join the register tree once
# it stands.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 0 || ![get_property $pin is_clock]} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] memory clock pins set aside"
  return $detached
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a tree net reaches the root through buffers and inverters alone
proc ungated_leaf {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Hang each memory on the register tree
# A memory clock pin loads 25 fF, which would slow a leaf shared with
# flip-flops by over 100 ps. Each memory therefore gets a buffer of its own
# beside its clock pins, fed from the net that feeds the nearest ungated
# leaf buffer, so it is clocked one leaf level deep like the flip-flops.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves {}
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[$inst_master isBlock] || ![$inst_master isSequential] || [string match ICG* [$inst_master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict set leaves [[$clock_pin getNet] getName] [$clock_pin getNet]
    }
  }

  # Group the pins by memory
  set pins_by_memory {}
  foreach entry $detached {
    lassign $entry inst_name pin_name root_name
    dict lappend pins_by_memory $inst_name [list $pin_name $root_name]
  }

  set count 0
  dict for {inst_name pins} $pins_by_memory {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] pin_name root_name
    set root [$block findNet $root_name]
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y

    # Find the nearest ungated leaf buffer
    set feed $root
    set best_distance 1e30
    dict for {name net} $leaves {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![ungated_leaf $net $root] || [$driver getInst] eq "NULL"} {
        continue
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set feed [$input getNet]
        set best_distance $distance
      }
    }

    # Add the memory's own leaf buffer
    incr count
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$count"]
    set net [odb::dbNet_create $block "clknet_memory_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on clkbuf_memory_%d, fed from %s" $inst_name $count [$feed getName]]
  }
  global_connect
}

# Arrival of the rising clock edge at a register clock pin
# Taken midway between the early and the late arrival, so derates count on
# both sides alike.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Arrivals at the flip-flops of a clock, by clock pin
# Memories, hardened blocks and clock gates are left out, as the port
# budgets leave them out.
proc register_arrivals {clock corner} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [rise_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

# Clock pins of the registers that ports reach or come from
proc port_register_pins {clock} {
  set sources {}
  foreach clock_object [all_clocks] {
    foreach source [get_property $clock_object sources] {
      lappend sources [get_full_name $source]
    }
  }
  set pins {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set name [get_full_name $pin]
      set inst [string range $name 0 [expr {[string last / $name] - 1}]]
      lappend pins $inst/CLK
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      set name [get_full_name $pin]
      if {[string match */CLK $name]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# Insertion delay, skew and port register spread of a clock at one corner
proc report_tree {clock corner} {
  set arrivals [register_arrivals $clock $corner]
  if {[dict size $arrivals] == 0} {
    puts "clock: $clock has no registers at $corner"
    return
  }
  set values [dict values $arrivals]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  set count 0
  foreach pin [port_register_pins $clock] {
    if {[dict exists $arrivals $pin]} {
      set spread [expr {max($spread, abs([dict get $arrivals $pin] - $mean))}]
      incr count
    }
  }
  puts [format "clock: %s at %s, %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %d port registers within %.1f ps of the mean" \
    $clock $corner [llength $values] $least $most $mean [expr {$most - $least}] $count $spread]
}

# Clock arrival at the memories and hardened blocks, by master
proc report_macro_clocks {clock corner} {
  set arrivals {}
  foreach inst [all_macros] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 0 || ![get_property $pin is_clock]} {
        continue
      }
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        dict lappend arrivals $master $arrival
      }
    }
  }
  dict for {master values} $arrivals {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    puts [format "clock: %s at %s reaches %d clock pins of %s from %.1f to %.1f ps (%.1f ps apart)" \
      $clock $corner [llength $values] $master $least $most [expr {$most - $least}]]
  }
}
