# Failing endpoints of one level at a speed grade

# Take the level, its layout and the grade from the environment
# PATHS_LEVEL and PATHS_LAYOUT (a DEF) name the level, PATHS_SPEF its
# parasitics at the slow corner (else they are estimated from the placement),
# PATHS_GRADE the speed grade and PATHS_MODE the mode (func by default).
# PATHS_OUT names the table of setup endpoints under zero that is written, one
# line an endpoint with the worst path's make-up. PATHS_ENDS may name a timing
# report whose Endpoint lines are also timed, whatever their slack (the ECO
# stage's 6_final_eco_setup.rpt gives the hairpin rule's ends).
set project_root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(PATHS_LEVEL)
set layout $::env(PATHS_LAYOUT)
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set ::env(core_grade) $::env(PATHS_GRADE)
set out_file $::env(PATHS_OUT)
puts "grade_paths: $level from $layout, $mode mode, grade $::env(PATHS_GRADE)"

# Read the flow's settings and the slow-corner views
source $project_root/scripts/layout_views.tcl
read_flow_settings $level
read_layout_views
read_slow_libraries
read_def $layout

# Read the constraints and the wires
set ::clock_tree_built 1
read_sdc $project_root/constraints/${level}_$mode.sdc
if {[info exists ::env(PATHS_SPEF)]} {
  puts "grade_paths: parasitics from $::env(PATHS_SPEF)"
  read_spef $::env(PATHS_SPEF)
} else {
  puts "grade_paths: parasitics estimated from the placement"
  estimate_wires
}

# Split a path into cell delay, wire delay and clock skew
# The report lists the data path a pin a line. A step that ends on an
# instance's input pin, or on an output port, is a wire, every other step a
# cell arc. The skew is the capture clock's latency less the launch clock's,
# with the reconvergence pessimism given back.
proc path_makeup {from to} {
  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $to -format full -fields {input_pin} -digits 3
  set report [sta::redirect_string_end]
  set cell 0.0
  set wire 0.0
  set latencies {}
  set pessimism 0.0
  set in_data 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
      lappend latencies $delay
      set in_data 1
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set pessimism $delay
      continue
    }
    if {[regexp {input external delay} $line]} {
      if {![llength $latencies]} {
        lappend latencies 0.0
      }
      set in_data 1
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data 0
      continue
    }
    if {!$in_data || ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell_name]} {
      continue
    }
    if {$cell_name eq "out" || ($cell_name ne "in" && [get_property [get_pins $pin] direction] eq "input")} {
      set wire [expr {$wire + $delay}]
    } else {
      set cell [expr {$cell + $delay}]
    }
  }
  if {[llength $latencies] != 2} {
    error "no launch and capture clock in the report from [get_full_name $from] to [get_full_name $to]"
  }
  lassign $latencies launch capture
  return [list $cell $wire [expr {$capture + $pessimism - $launch}] $launch]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc master_of {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return [get_property [get_cells -of_objects [get_pins $name]] ref_name]
}

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# List the setup endpoints under zero
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "grade_paths: [llength $paths] setup endpoints under zero"
# Add the named ends
# A named end is a register whose D pin ends a path of the report. Paths of
# the report that end on a scan input are left out.
if {[info exists ::env(PATHS_ENDS)]} {
  set file [open $::env(PATHS_ENDS)]
  set named {}
  set register ""
  foreach line [split [read $file] \n] {
    if {[regexp {^Endpoint:\s+(\S+)} $line -> register]} {
      continue
    }
    if {$register ne "" && [regexp {\s(\S+)/D \(} $line -> pin_register] && $pin_register eq $register} {
      if {$register ni $named} {
        lappend named $register
      }
      set register ""
    }
  }
  close $file
  if {![llength $named]} {
    puts "grade_paths: no path to a D pin in $::env(PATHS_ENDS)"
    exit 1
  }
  puts "grade_paths: [llength $named] named ends from $::env(PATHS_ENDS): $named"
}

# The path objects last only until the next search, so every figure is
# read off them before the paths are reported one at a time.
set ends {}
foreach path_end $paths {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  lappend ends [list $start [get_full_name [$path_end pin]] [ps [$path_end slack]]]
}
if {[info exists named]} {
  set listed [lmap entry $ends {lindex $entry 1}]
  foreach register $named {
    set data_pin [get_full_name [get_pins $register/D]]
    if {$data_pin in $listed} {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $data_pin] -group_path_count 1 -slack_max 1e30] 0]
    if {$path_end eq ""} {
      puts "grade_paths: no setup path reaches the named end $data_pin"
      exit 1
    }
    lappend ends [list [get_full_name [[[$path_end path] start_path] pin]] $data_pin [ps [$path_end slack]]]
  }
}
set rows {}
foreach entry $ends {
  lassign $entry start end slack
  lassign [path_makeup [pin_or_port $start] [pin_or_port $end]] cell wire skew launch
  lappend rows [list $start $end [master_of $start] [master_of $end] $slack [format %.1f $cell] [format %.1f $wire] \
                  [format %.1f $skew] [format %.1f $launch]]
}

# Time the same paths without derates
# The share of the derates is the slack that each path gains without them.
set derated_cells $macro_masters
foreach {lef lib} $block_views {
  lappend derated_cells [file rootname [file tail $lef]]
}
foreach lib_cell [get_lib_cells -quiet [lmap name $derated_cells {string cat */ $name}]] {
  set_timing_derate -early 1.0 -cell_delay $lib_cell
  set_timing_derate -late 1.0 -cell_delay $lib_cell
  set_timing_derate -early 1.0 -cell_check $lib_cell
  set_timing_derate -late 1.0 -cell_check $lib_cell
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set out [open $out_file w]
puts $out "start\tend\tstart_cell\tend_cell\tslack_ps\tcell_ps\twire_ps\tskew_ps\tlaunch_latency_ps\tderate_ps"
foreach row $rows {
  lassign $row start end start_cell end_cell slack
  set bare [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -group_path_count 1]
  set derate [expr {[ps [[lindex $bare 0] slack]] - $slack}]
  puts $out [join [concat $row [format %.1f $derate]] \t]
}
close $out
puts "grade_paths: wrote $out_file"
exit 0
