# Utilization, cell flavours and clock figures of one level

# Take the level and its layout from the environment
# FIGURES_LEVEL and FIGURES_LAYOUT (a DEF) name them, and FIGURES_SPEF may
# name extracted parasitics, else they are estimated from the placement.
set project_root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(FIGURES_LEVEL)
set layout $::env(FIGURES_LAYOUT)
set failures 0

proc report_figure {name value unit} {
  puts [format "layout_figures: %-28s %10.1f %s" $name $value $unit]
}

proc report_fail {text} {
  global failures
  incr failures
  puts "layout_figures: FAIL  $text"
}

# Targets of the specification and the loop budget
set slvt_limit 0.25
set bank_skew_limit 20.0
puts "layout_figures: $level from $layout"

# Read the flow's settings and the slow-corner views
source $project_root/scripts/layout_views.tcl
read_flow_settings $level
read_layout_views
read_slow_libraries
read_def $layout
set block [ord::get_db_block]

# Count the cells by flavour
# Taps, fillers, end caps and decaps are left out of the count. Spare cells
# are counted apart but still take their place in the utilization.
set cells 0
set slvt 0
set used 0.0
set spare_cells 0
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    continue
  }
  if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
report_figure cells $cells ""
report_figure utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] %
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
report_figure slvt_share [expr {100.0 * $share}] %
report_figure slvt_cells $slvt ""
report_figure cell_area [expr {$cell_area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}] um2
if {$share > $slvt_limit} {
  report_fail [format "SLVT is %.1f%% of the cells, at most %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
}

# Sum the spares' area and leakage
# The leakage is the slow corner's, from the libraries read above.
set dbu_per_um [$block getDbUnitsPerMicron]
set spare_leakage 0.0
foreach cell [get_cells -quiet spare_*] {
  set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
}
report_figure spare_cells $spare_cells ""
report_figure spare_area [expr {$spare_area / $dbu_per_um / $dbu_per_um}] um2
report_figure spare_leakage [expr {$spare_leakage * 1e6}] uW

# Count the clock network: the clock gates, the flip-flops behind them, and
# the buffers and inverters between the clock ports and the registers' and
# memories' clock pins
proc clock_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set clock_gates 0
set gated_flops 0
set flops 0
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    incr clock_gates
    continue
  }
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  incr flops
  set net [$clock getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      incr gated_flops
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $name]} {
      break
    }
    dict set clock_cells [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}
report_figure clock_gates $clock_gates ""
report_figure gated_flops $gated_flops ""
report_figure flops $flops ""
report_figure clock_buffers [dict size $clock_cells] ""

# Read the constraints
# The tree counts as built once no register or macro clock pin hangs on a
# clock port's own net.
set tree_built 1
foreach bterm [$block getBTerms] {
  if {![string match clk_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      set tree_built 0
    }
  }
}
set ::clock_tree_built $tree_built
read_sdc $project_root/constraints/${level}_func.sdc
if {!$tree_built} {
  puts "layout_figures: no clock tree yet, so no clock figures"
} else {
  if {[info exists ::env(FIGURES_SPEF)]} {
    read_spef $::env(FIGURES_SPEF)
  } else {
    estimate_wires
  }

  # Measure the insertion delay at every clock pin
  # Each latency is midway between the early and the late arrival.
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set flops {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        dict set macro_pins [get_full_name $pin] $latency
      } else {
        lappend flops $latency
      }
    }
    if {[llength $flops] > 0} {
      set low [tcl::mathfunc::min {*}$flops]
      set high [tcl::mathfunc::max {*}$flops]
      report_figure ${name}_insertion_min $low ps
      report_figure ${name}_insertion_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] ps
      report_figure ${name}_insertion_max $high ps
      report_figure ${name}_skew [expr {$high - $low}] ps
    }
    if {[dict size $macro_pins] > 0} {
      set values [dict values $macro_pins]
      report_figure ${name}_macro_insertion_min [tcl::mathfunc::min {*}$values] ps
      report_figure ${name}_macro_insertion_max [tcl::mathfunc::max {*}$values] ps
    }

    # Hold the node banks to the loop's skew budget
    if {$level eq "mre_walker" && $name eq "clk_core"} {
      set banks [dict values [dict filter $macro_pins key u_loop*]]
      if {[llength $banks] != 8} {
        report_fail "found [llength $banks] node bank clock pins, not 8"
      } else {
        set spread [expr {[tcl::mathfunc::max {*}$banks] - [tcl::mathfunc::min {*}$banks]}]
        report_figure node_bank_skew $spread ps
        if {$spread > $bank_skew_limit} {
          report_fail [format "node bank clocks spread over %.1f ps, at most %.0f" $spread $bank_skew_limit]
        }
      }
    }
  }
}

# Close
if {$failures > 0} {
  puts "layout_figures: $level FAILED, $failures targets missed"
  exit 1
}
puts "layout_figures: $level passed"
exit 0
