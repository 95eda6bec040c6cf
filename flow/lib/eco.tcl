# Functional ECO on a routed level

source [file join [file dirname [info script]] procs.tcl]
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/tree.tcl
source $flow_root/flow/$level/setup.tcl

# Read the base layout and its parasitics
# The stage loader reads from the build folder, which points at the copy of
# the base for this one read.
set ::clock_tree_built 1
set eco_build $build_dir
set base_build $::env(ECO_BASE)
set build_dir $base_build
load_stage 6_final $repair_corners
set build_dir $eco_build
foreach corner $repair_corners {
  read_spef -corner $corner $base_build/6_final.spef
}
report_corner_slack base
foreach {name arguments} $key_paths {
  set path [find_timing_paths -path_delay max {*}[expand_pin_arguments $arguments]]
  puts [format "base: %s slack %.1f ps" $name [get_property [lindex $path 0] slack]]
}
source $::env(ECO_CONES)
puts "eco: [llength $eco_registers] registers, [llength $eco_cells] gates, [llength $eco_boundary] boundary nets"

set block [ord::get_db_block]
set db [ord::get_db]

# Record the base cells
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Registers go by their RTL names, without escapes or synthesis suffixes
proc register_name {name} {
  return [lindex [split [string map {\\ ""} $name] \$] 0]
}

proc layout_name {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Ends of a net reached through repeaters
proc net_ends {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend ends {*}[net_ends [output_net $inst]]
    } else {
      lappend ends $load
    }
  }
  return $ends
}

proc is_scan_end {end} {
  if {[string match *BTerm* $end]} {
    return [string match scan_out* [$end getName]]
  }
  return [expr {[[$end getMTerm] getName] eq "SI" && [string match SDF* [[[$end getInst] getMaster] getName]]}]
}

# The pin or port to move when a flop joins the chain after a register
# A repeater that carries the link alone moves with it, so the link's hold
# buffers stay in place.
proc scan_link {net} {
  foreach bterm [$net getBTerms] {
    if {[is_scan_end $bterm]} {
      return $bterm
    }
  }
  foreach load [net_loads $net] {
    if {[is_scan_end $load]} {
      return $load
    }
    if {![is_repeater [$load getInst]]} {
      continue
    }
    set ends [net_ends [output_net [$load getInst]]]
    foreach end $ends {
      if {[is_scan_end $end]} {
        return [expr {[llength $ends] == 1 ? $load : $end}]
      }
    }
  }
  return ""
}

proc link_name {link} {
  if {[string match *BTerm* $link]} {
    return [$link getName]
  }
  return "[[$link getInst] getName]/[[$link getMTerm] getName]"
}

# Index the layout's registers by name
set layout_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set layout_registers [register_name [$inst getName]] $inst
  }
}

# Remove the fill, so that new cells find room
remove_fillers
global_route -start_incremental
set touched_nets {}

# Add the new registers beside their neighbours
# A new flop takes the scan twin of its synthesized cell, the clock leaf and
# the scan enable net of its neighbour, and follows the neighbour in its
# chain. The chain's hold buffers stay on the link after the new flop.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry register instance master data_net neighbour
  if {[dict exists $layout_registers $register]} {
    continue
  }
  if {$neighbour eq "" || ![dict exists $layout_registers $neighbour]} {
    error "eco: register $register is new and has no neighbour in the layout"
  }
  set beside [dict get $layout_registers $neighbour]
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] [string map {[ \\[ ] \\]} $instance]]
  foreach pin {CLK SE} {
    set net [[$beside findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  set output [odb::dbNet_create $block "[layout_name $register]_eco_q"]
  [$flop findITerm QN] connect $output
  $flop setOrient [$beside getOrient]
  $flop setLocation {*}[$beside getLocation]
  $flop setPlacementStatus PLACED

  set start [[$beside findITerm QN] getNet]
  set link [scan_link $start]
  if {$link eq ""} {
    error "eco: $neighbour has no scan successor"
  }
  dict set touched_nets [[$link getNet] getName] 1
  $link disconnect
  $link connect $output
  [$flop findITerm SI] connect $start
  dict set touched_nets [$start getName] 1
  puts "eco: added $instance beside $neighbour on [[[$flop findITerm CLK] getNet] getName], ahead of [link_name $link] in its chain"
  dict set layout_registers $register $flop
  dict set new_registers $register $flop
}

# Find the layout net of a boundary net of the cones
# A port's buffer takes the port's only load, so new gates join its output.
proc boundary_net {kind name pin} {
  global block layout_registers
  switch $kind {
    register {
      if {![dict exists $layout_registers $name]} {
        error "eco: register $name is not in the layout"
      }
      set iterm [[dict get $layout_registers $name] findITerm $pin]
    }
    macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: macro $name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [net_loads $net]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [output_net [[lindex $loads 0] getInst]]
      }
      return $net
    }
    default {
      error "eco: boundary of unknown kind $kind"
    }
  }
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[layout_name $name]_eco_[layout_name $pin]"]
    $iterm connect $net
  }
  return $net
}

proc cone_net {name} {
  global block cone_nets
  if {![dict exists $cone_nets $name]} {
    set net_name "eco_net_[layout_name $name]"
    if {[$block findNet $net_name] ne "NULL"} {
      error "eco: net $net_name exists already"
    }
    dict set cone_nets $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $cone_nets $name]
}

# Join the cones' boundary to the layout
set cone_nets {}
foreach entry $eco_boundary {
  lassign $entry net kind name pin
  set layout_net [boundary_net $kind $name $pin]
  dict set cone_nets $net $layout_net
  dict set touched_nets [$layout_net getName] 1
}

# Copy the gates of the cones
set new_gates {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master "eco_[layout_name $name]"]
  if {$inst eq "NULL"} {
    error "eco: could not create eco_[layout_name $name]"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend new_gates $inst
}
puts "eco: copied [llength $new_gates] gates"

# Rewire the registers to their new cones
set old_nets {}
foreach entry $eco_registers {
  lassign $entry register instance master data_net neighbour
  set inst [dict get $layout_registers $register]
  set data_pin [$inst findITerm D]
  set old [$data_pin getNet]
  if {$old ne "NULL"} {
    $data_pin disconnect
    lappend old_nets [$old getName]
  }
  set net [cone_net $data_net]
  $data_pin connect $net
  dict set touched_nets [$net getName] 1
}

# Sweep the old gates that drive nothing now
proc has_loads {net} {
  return [expr {[llength [$net getBTerms]] > 0 || [llength [net_loads $net]] > 0}]
}

set removed_cells {}
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set touched_nets $name 1
  if {[has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[$other getName] ne $name && [has_loads $other]} {
          set live 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$live} {
      continue
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: swept [llength $removed_cells] gates of the old cones"

# Place the new gates near the pins they join
# Each gate settles at the mean of its fixed pins and of the gates it joins.
# A boundary net pulls only through its driver, because its other loads can
# lie anywhere on the die.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_center [$iterm getInst]] x y
  }
  return [list $x $y]
}

set gate_set {}
foreach inst $new_gates {
  dict set gate_set [$inst getName] 1
}
set anchors {}
set links {}
foreach inst $new_gates {
  set name [$inst getName]
  dict set anchors $name {}
  dict set links $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set other_name [[$other getInst] getName]
      if {[dict exists $gate_set $other_name]} {
        dict lappend links $name $other_name
      } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
        dict lappend anchors $name [pin_point $other]
      }
    }
  }
}

set positions {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
foreach inst $new_gates {
  dict set positions [$inst getName] $middle
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_gates {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach other [dict get $links $name] {
      lappend points [dict get $positions $other]
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set positions $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach inst $new_gates {
  lassign [dict get $positions [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# Every other placed cell is locked for the legalizer and placed again after
# it, so that nothing of the base layout moves.
proc legalize_new_cells {} {
  global block base_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells $name]
        && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# Route the nets whose pins changed
proc reroute_touched {} {
  global block touched_nets signal_layers build_dir
  set rerouted 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $build_dir/6_final_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  puts "eco: [dict size $touched_nets] nets changed, $rerouted of them with wires taken up and routed again"
}
reroute_touched

# Time the new paths
proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

set eco_ends {}
foreach entry $eco_registers {
  set inst [dict get $layout_registers [lindex $entry 0]]
  lappend eco_ends [sta_pin [$inst findITerm D]]
}
dict for {register flop} $new_registers {
  lappend eco_ends [sta_pin [$flop findITerm SI]]
  foreach end [net_ends [[$flop findITerm QN] getNet]] {
    if {[is_scan_end $end] && ![string match *BTerm* $end]} {
      lappend eco_ends [sta_pin $end]
    }
  }
}

proc report_eco_slack {stage} {
  global repair_corners eco_ends
  foreach corner $repair_corners {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -to $eco_ends -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        check_fail "no $kind path reaches the ECO's registers at the $corner corner"
        continue
      }
      puts [format "%s: %s %s WNS %.1f ps at the ECO's registers" $stage $corner $kind [get_property [lindex $paths 0] slack]]
    }
  }
}

extract_corners $build_dir/eco_routed.spef
report_corner_slack eco_route
report_eco_slack eco_route

# Repair the new paths where they miss
# Hold is padded in front of each ECO end that is short of the margin, and
# setup is repaired only where it fails, so that the base paths keep their
# cells.
proc eco_end_slack {pin delay} {
  global repair_corners
  set worst 1e30
  foreach corner $repair_corners {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Nets of the cells that a repair added or resized
proc mark_changed_cells {} {
  global block base_cells touched_nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}

set hold_cell HB1xp67_ASAP7_75t_L
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  set late 0
  foreach pin $eco_ends {
    if {[eco_end_slack $pin min] < $hold_margin} {
      lappend short $pin
    }
    if {[eco_end_slack $pin max] < 0} {
      incr late
    }
  }
  if {[llength $short] == 0 && $late == 0} {
    break
  }
  puts "eco: repair round $round, [llength $short] ends under $hold_margin ps of hold, $late ends missing setup"
  set touched_nets {}
  global_route -start_incremental
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    dict set touched_nets [[$iterm getNet] getName] 1
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
    dict set touched_nets [[$iterm getNet] getName] 1
  }
  if {$late > 0} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves
    mark_changed_cells
  }
  legalize_new_cells
  reroute_touched
  extract_corners $build_dir/eco_routed.spef
  report_corner_slack eco_repair
  report_eco_slack eco_repair
}

# Fill the rows and route over them again
set fill_cells {}
foreach tag {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/6_final_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [router_violations $build_dir/6_final_drc.rpt]
puts "final: $violations router violations after fill"
if {$violations > 0} {
  check_fail "the filled layout has $violations router violations, listed in 6_final_drc.rpt"
}
check_antennas

# Save the database before extraction
check_supplies
save_stage 6_final
write_verilog $build_dir/6_final.v
puts "final: wrote 6_final.odb, .def and .v"

# Extract and time each corner
extract_corners $build_dir/6_final.spef
report_corner_slack final
report_eco_slack final
foreach clock $tree_clocks {
  foreach corner $repair_corners {
    report_tree $clock $corner
    report_macro_clocks $clock $corner
  }
}
foreach corner $repair_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build_dir/6_final_${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build_dir/6_final_${corner}_hold.rpt
}
report_checks -path_delay max -to $eco_ends -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build_dir/6_final_eco_setup.rpt
report_checks -path_delay min -to $eco_ends -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build_dir/6_final_eco_hold.rpt
foreach {name arguments} $key_paths {
  set path [find_timing_paths -path_delay max {*}[expand_pin_arguments $arguments]]
  if {[llength $path] > 0} {
    puts [format "final: %s slack %.1f ps" $name [get_property [lindex $path 0] slack]]
  }
  report_checks -path_delay max {*}[expand_pin_arguments $arguments] -digits 1 > $build_dir/6_final_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_limits.rpt
report_design_area
report_vt_share
report_cell_count
write_sdc $build_dir/6_final.sdc

# Trace the scan chains back from their outputs
proc trace_chain {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [lreverse $flops]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco: the chain to $port is cut at [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco: the chain to $port passes through [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "eco: the chain to $port is cut at [$inst getName]"
    }
  }
  error "eco: the chain to $port does not end"
}

# The base's latest stitching is that of the clock tree stage, where it ran
set base_report $base_build/4_cts_scan.rpt
if {![file exists $base_report]} {
  set base_report $base_build/3_place_scan.rpt
}
set file [open $base_report]
set base_chains [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
set chains {}
foreach line $base_chains {
  lassign $line index root count first last
  lassign [trace_chain "scan_out\[$index\]"] start flops
  if {$start ne "scan_in\[$index\]"} {
    check_fail "scan chain $index starts at $start"
  }
  set length [llength $flops]
  lappend chains $index $root $length [lindex $flops 0] [lindex $flops end]
  puts "scan: chain $index on $root has $length flops, [expr {$length - $count}] more than the base"
}
write_scan_report $chains $build_dir/6_final_scan.rpt

# Count the changes against the base
# Fill and taps have no signal pins and are left out, as sign-off leaves
# them out.
proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set counts {added 0 moved 0 removed 0 resized 0}
set present {}
foreach inst [$block getInsts] {
  if {![has_signal_pins [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr counts moved
  }
}
set removed {}
dict for {name record} $base_cells {
  if {![dict exists $present $name] && [has_signal_pins [$db findMaster [lindex $record 0]]]} {
    lappend removed $name
  }
}
dict set counts removed [llength $removed]
set cell_budget 200
set changed [expr {[dict get $counts added] + [dict get $counts moved]}]
puts [format "eco: %d cells added, %d moved, %d removed, %d resized" \
  [dict get $counts added] [dict get $counts moved] [dict get $counts removed] [dict get $counts resized]]
puts "eco: $changed cells added or moved, of $cell_budget allowed"
if {$changed > $cell_budget} {
  check_fail "the ECO adds or moves $changed cells, over $cell_budget"
}

# List the removed cells and the new registers for the frozen check
set file [open $build_dir/frozen.toml w]
puts $file "# Exceptions to the frozen base layout, written by the ECO\n"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [lsort [concat $removed [lmap inst [dict values $new_registers] {$inst getName}]]] {
  puts $file "  \"[string map {\\ ""} $name]\","
}
puts $file "\]"
close $file
puts "eco: wrote the frozen exceptions to $build_dir/frozen.toml"
finish_checks eco
