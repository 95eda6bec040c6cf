# Hold need of the top's partition paths, taken apart

# Reads the top with the partitions' routed netlists as flat timing does
# (FLAT_MODE, FLAT_CORNER, FLAT_BUILD), and takes the worst hold path of
# each sample group apart: the clock arrival at launch and capture, the
# partition's own insertion, the pin where the two clock paths part, what
# the derates cost, and the data path's delay without the top's hold
# buffers. HOLD_PATHS paths are taken apart for each group, 2 by default,
# and HOLD_TMP names a folder for the path reports, the current one by
# default.
set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/scripts/flat_load.tcl
set sample_count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 2}]

proc say {text} {
  puts "hold_paths: $text"
}

# Sample groups: name, then the options that select the paths
set groups {}
for {set slice 0} {$slice < 4} {incr slice} {
  set s u_slice$slice
  lappend groups "slice $slice to lane registers" [list -through [get_pins $s/lane_*]]
  lappend groups "port ready registers to slice $slice" [list -through [get_pins $s/rdy_port*]]
  lappend groups "broadcast registers to slice $slice" [list -through [get_pins $s/bcast_*]]
  lappend groups "slice $slice to return registers" [list -through [get_pins "$s/credit_* $s/count_*"]]
  lappend groups "slice $slice to register bus" [list -through [get_pins "$s/cfg_ack* $s/cfg_rdata*"]]
}
lappend groups "walker to broadcast registers" [list -through [get_pins u_walker/bcast_*]]
lappend groups "walker to release pin slice" [list -through [get_pins u_walker/rel_*]]
lappend groups "descriptor pin slice to walker" [list -through [get_pins u_walker/desc_*]]
lappend groups "return registers to walker" [list -through [get_pins "u_walker/credit_* u_walker/count_*"]]
lappend groups "walker to register bus" [list -through [get_pins "u_walker/cfg_ack* u_walker/cfg_rdata*"]]

# One line of a path report: increment, time, edge, pin
proc parse_report {text} {
  set points {}
  set section launch
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> incr time pin]} {
      lappend points [list $section $incr $time $pin]
    } elseif {[regexp {data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism} $line -> incr]} {
      lappend points [list crpr $incr 0 {}]
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock uncertainty} $line -> incr]} {
      lappend points [list uncertainty $incr 0 {}]
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+library hold time} $line -> incr]} {
      lappend points [list hold $incr 0 {}]
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
      lappend points [list slack $slack 0 {}]
    }
  }
  return $points
}

# Take one path apart
# The launch clock path ends at the start register's clock pin, the data
# path runs from there to the data arrival, and the capture clock path ends
# at the end register's clock pin.
proc path_parts {points start_clock end_clock} {
  set launch_clock {}
  set extras {}
  set data {}
  set capture_clock {}
  set phase clock
  foreach point $points {
    lassign $point section incr time pin
    if {$section eq "launch"} {
      if {$phase eq "clock"} {
        lappend launch_clock [list $pin $time]
        if {$pin eq $start_clock} {
          set phase data
        }
      } else {
        lappend data [list $pin $incr $time]
      }
    } elseif {$section eq "capture"} {
      lappend capture_clock [list $pin $time]
    } else {
      dict set extras $section $incr
    }
  }
  return [list $launch_clock $data $capture_clock $extras]
}

proc arrival_at {clock_path pin} {
  foreach point $clock_path {
    if {[lindex $point 0] eq $pin} {
      return [lindex $point 1]
    }
  }
  return ""
}

# The last pin that both clock paths pass
proc common_pin {launch_clock capture_clock} {
  set common ""
  foreach a $launch_clock b $capture_clock {
    if {[lindex $a 0] ne [lindex $b 0] || [lindex $a 0] eq ""} {
      break
    }
    set common [lindex $a 0]
  }
  return $common
}

# Arrival at the top's last clock pin before a partition, if the path enters one
# Flat timing lists leaf pins only, so the partition's own insertion counts
# from the output of the top's clock cell that drives the partition's pin.
proc partition_entry {clock_path} {
  set previous ""
  foreach point $clock_path {
    if {[regexp {^u_(walker|slice\d)/} [lindex $point 0]]} {
      return $previous
    }
    set previous [lindex $point 1]
  }
  return ""
}

# The report of the worst hold path between two pins
proc path_report {start end} {
  set folder [expr {[info exists ::env(HOLD_TMP)] ? $::env(HOLD_TMP) : [pwd]}]
  set file [file join $folder hold_paths.[pid].rpt]
  report_checks -path_delay min -from $start -to $end -format full_clock_expanded -digits 2 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# Report the paths of every group with the derates on
set derated {}
set failures_here 0
foreach {name options} $groups {
  set paths [find_timing_paths {*}$options -path_delay min -group_path_count $sample_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    say "FAIL  no hold path for $name"
    incr failures_here
    continue
  }
  set index 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set text [path_report $start $end]
    dict set derated "$name/$index" [list $start_name $end_name $text]
    incr index
  }
}

# Report the same paths with the derates of cells and wires taken off
# The memories keep theirs, which no sample path passes.
foreach {kind value} {early 1.0 late 1.0} {
  set_timing_derate -$kind $value -cell_delay
  set_timing_derate -$kind $value -net_delay
}
set nominal {}
dict for {key value} $derated {
  lassign $value start_name end_name
  set start [get_pins -quiet $start_name]
  if {$start eq ""} {
    set start [get_ports $start_name]
  }
  set end [get_pins -quiet $end_name]
  if {$end eq ""} {
    set end [get_ports $end_name]
  }
  set text [path_report $start $end]
  dict set nominal $key $text
}

# Take each path apart
# Times in ps. Launch and capture are the derated clock arrivals at the two
# registers, own is the partition's share of them, skew is capture minus
# launch without derates (after the pessimism removal), derate is what the 5% derates take from the slack
# (clock and data paths, after the pessimism removal), margin is the clock
# uncertainty plus the library hold time, data is the data path from the
# launch clock pin without derates, and bare is that less the top's hold
# buffers (their cells and the wires into them). Slack = data - skew -
# margin - derate.
puts [format "hold_paths: %-38s %7s %6s %7s %6s %6s %-24s %7s %7s %6s %6s %5s %6s %6s %6s" \
        group launch own capture own skew "clocks part after" unsh.L unsh.C derate margin holds data bare slack]
dict for {key value} $derated {
  lassign $value start_name end_name text
  set name [lindex [split $key /] 0]
  # Clock pins of the two registers
  set start_clock [expr {[string match */* $start_name] ? "[file dirname $start_name]/CLK" : ""}]
  set end_clock [expr {[string match */* $end_name] ? "[file dirname $end_name]/CLK" : ""}]
  foreach {which report} [list derated $text nominal [dict get $nominal $key]] {
    set points [parse_report $report]
    if {![dict exists [lindex [path_parts $points $start_clock $end_clock] 3] slack]} {
      say "FAIL  no slack read for $key ($which)"
      puts $report
      exit 1
    }
    lassign [path_parts $points $start_clock $end_clock] launch_clock data capture_clock extras
    dict set parts $which [list $launch_clock $data $capture_clock $extras]
  }
  lassign [dict get $parts derated] launch_clock data capture_clock extras
  lassign [dict get $parts nominal] nominal_launch nominal_data nominal_capture nominal_extras
  set launch_arrival [arrival_at $launch_clock $start_clock]
  set capture_arrival [arrival_at $capture_clock $end_clock]
  if {$launch_arrival eq "" || $capture_arrival eq ""} {
    say "FAIL  no clock arrival read for $key"
    incr failures_here
    continue
  }
  set launch_entry [partition_entry $launch_clock]
  set capture_entry [partition_entry $capture_clock]
  set launch_own [expr {$launch_entry eq "" ? "-" : [format %.1f [expr {$launch_arrival - $launch_entry}]]}]
  set capture_own [expr {$capture_entry eq "" ? "-" : [format %.1f [expr {$capture_arrival - $capture_entry}]]}]
  set common [common_pin $nominal_launch $nominal_capture]
  set unshared_launch [expr {[arrival_at $nominal_launch $start_clock] - [arrival_at $nominal_launch $common]}]
  set unshared_capture [expr {[arrival_at $nominal_capture $end_clock] - [arrival_at $nominal_capture $common]}]
  # The early and late edges at the clock port differ a little, so even
  # without derates the capture path's pessimism removal counts into skew
  set nominal_crpr [expr {[dict exists $nominal_extras crpr] ? [dict get $nominal_extras crpr] : 0.0}]
  set skew [expr {[arrival_at $nominal_capture $end_clock] - [arrival_at $nominal_launch $start_clock] + $nominal_crpr}]
  set slack [dict get $extras slack]
  set derate_cost [expr {[dict get $nominal_extras slack] - $slack}]
  set margin [expr {[dict get $nominal_extras uncertainty] + [dict get $nominal_extras hold]}]
  # The top's own hold buffers on the data path
  set hold_delay 0.0
  set holds 0
  foreach point $nominal_data {
    lassign $point pin incr
    if {[regexp {^hold\d+/(A|Y)$} $pin -> side]} {
      set hold_delay [expr {$hold_delay + $incr}]
      if {$side eq "Y"} {
        incr holds
      }
    }
  }
  set data_delay [expr {[lindex [lindex $nominal_data end] 2] - [arrival_at $nominal_launch $start_clock]}]
  set parted [expr {$common eq "" ? "-" : [file dirname $common]}]
  say [format "%-38s %7.1f %6s %7.1f %6s %6.1f %-24s %7.1f %7.1f %6.1f %6.1f %5d %6.1f %6.1f %6.1f" \
         $name $launch_arrival $launch_own $capture_arrival $capture_own $skew $parted \
         $unshared_launch $unshared_capture $derate_cost $margin $holds $data_delay \
         [expr {$data_delay - $hold_delay}] $slack]
  say "  $start_name -> $end_name"
}
if {$failures_here > 0 || $failures > 0} {
  say "FAILED"
  exit 1
}
say "done"
exit 0
