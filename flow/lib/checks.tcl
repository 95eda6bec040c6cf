# Stage checks

set check_failures {}

proc check_fail {message} {
  global check_failures
  puts "check: FAIL $message"
  lappend check_failures $message
}

# Constraints that match nothing, and endpoints that no constraint reaches
proc check_constraints {} {
  global unmatched_queries build_dir
  foreach query $unmatched_queries {
    check_fail "constraint query matches nothing: $query"
  }
  set report $build_dir/unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  # Keep the endpoints that no path delay bounds either
  set open_ends {}
  set listing 0
  foreach line $lines {
    if {[string match "*unconstrained endpoint*" $line]} {
      set listing 1
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
      set listing 0
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
      if {[llength $pins] > 0 && [unloaded_input $name]} {
        puts "check: input $name drives nothing"
        continue
      }
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -path_delay max -to $pins]] == 0} {
      lappend open_ends $name
    }
  }
  if {[llength $open_ends] > 0} {
    check_fail "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
  } else {
    puts "check: every endpoint is constrained"
  }
}

# Whether an input port drives no pin
# The timer lists such a port as an unconstrained endpoint once clocks are
# propagated, although no path can start there.
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# Macros placed, unrotated, inside the core and apart
# Check that every port meets a buffer
# An input port's net may feed only buffers, and an output port's net must be
# driven by one. scan_en is held by case analysis in the functional mode
# and feeds the scan enable tree, and the clock ports feed their trees.
proc check_port_buffers {{held {scan_en}}} {
  set held [concat $held [clock_ports]]
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $held} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [is_port_buffer $master] || [string match *ICG* [$master getName]]} {
        continue
      }
      if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  puts "flow: [llength $bare] ports meet logic without a buffer"
  if {[llength $bare] > 0} {
    check_fail "ports meet logic without a buffer: [lrange $bare 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [all_macros]
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      check_fail "macro $name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      check_fail "macro $name is rotated ([$inst getOrient])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [dbu 0.054] != 0} {
      check_fail "macro $name is off the site grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        check_fail "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
  puts "check: [llength $macros] macros checked"
}

# Every supply pin on a supply net, and every net reached by the grid
proc check_supplies {{trace_grid 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 5} {
          check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open > 5} {
    check_fail "[expr {$open - 5}] more supply pins are not connected"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      check_fail "supply net $net_name has no grid"
      continue
    }
    if {$trace_grid && [catch {check_power_grid -net $net_name} message]} {
      check_fail "grid of $net_name: $message"
    }
  }
  puts "check: supplies checked"
}

# End a stage with a failure if any check failed
proc finish_checks {stage} {
  global check_failures
  if {[llength $check_failures] > 0} {
    puts "flow: $stage failed [llength $check_failures] checks"
    exit 1
  }
  puts "flow: $stage passed its checks"
}
