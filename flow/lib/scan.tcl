# Scan insertion by database edits

set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flip-flop for its scan twin
# The kit's scan flops have QN only, like the plain ones, so the data path
# keeps its polarity and every chain inverts. The instance is made anew under
# the same name because the two masters differ in pins.
proc swap_scan_flops {} {
  global scan_flop_map
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] && ![string match SDF* $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setLocation {*}$location
    if {$status ne "NONE"} {
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: swapped $swapped flip-flops"
  if {[llength $kept] > 0} {
    error "scan: [llength $kept] flip-flops have no scan twin, such as [lindex $kept 0]"
  }
  return $swapped
}

# Trace a clock pin back to the port that drives it
# Buffers, inverters and clock gates are passed through.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL"} {
        set next $term
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_flops_by_clock {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root $inst
  }
  return $domains
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a serpentine within one strip
# Rows of the serpentine are about 10 um high.
proc serpentine {flops} {
  set band [dbu 10.0]
  set keyed {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split one domain into chains of vertical strips with equal counts
proc split_by_location {flops chain_count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [instance_center $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [serpentine [lrange $sorted $first $last]]
  }
  return $chains
}

# Start each chain at the end nearer its scan input pin
proc start_near_port {chain port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return $chain
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [instance_center [lindex $chain 0]] first_x first_y
  lassign [instance_center [lindex $chain end]] last_x last_y
  if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
    return [lreverse $chain]
  }
  return $chain
}

# Turn a chain of clock leaves so that its ends lie near its scan pins
# A chain in leaf order is cut open where the first flop lies nearest the scan
# input pin and the last nearest the scan output pin, in either direction. The
# one hop that closes the old ends is as long as the chain's span, which the
# shift period covers, while the ports' paths across the level are short.
proc pin_center {port} {
  set pins [[[ord::get_db_block] findBTerm $port] getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ends_near_ports {chain index} {
  set in_pin [pin_center "scan_in\[$index\]"]
  set out_pin [pin_center "scan_out\[$index\]"]
  if {$in_pin eq {} || $out_pin eq {}} {
    return [start_near_port $chain "scan_in\[$index\]"]
  }
  lassign $in_pin in_x in_y
  lassign $out_pin out_x out_y
  set count [llength $chain]
  set best {}
  foreach order [list $chain [lreverse $chain]] {
    set centers [lmap inst $order {instance_center $inst}]
    for {set cut 0} {$cut < $count} {incr cut} {
      lassign [lindex $centers $cut] first_x first_y
      lassign [lindex $centers [expr {($cut + $count - 1) % $count}]] last_x last_y
      set cost [expr {abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $order $cut]
      }
    }
  }
  lassign $best cost order cut
  return [concat [lrange $order $cut end] [lrange $order 0 [expr {$cut - 1}]]]
}

# A chain must not end on the first stage of a synchronizer
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set item [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $item
  }
  return $chain
}

# Connect one chain from scan_in[index] to scan_out[index]
# The RTL ties scan_out low, so the port leaves its tie net, and a tie cell
# left without loads is removed.
proc connect_chain {chain index} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out getNet]
  if {$tie_net ne "NULL"} {
    $out disconnect
    remove_dead_ties $tie_net
  }
  $out connect $previous
}

proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch every domain by location
# chain_plan is a list of clock port and chain indices.
proc stitch_scan_chains {chain_plan} {
  set domains [scan_flops_by_clock]
  dict for {root flops} $domains {
    if {![dict exists $chain_plan $root]} {
      error "scan: [llength $flops] scan flops on clock '$root', which has no chains"
    }
  }
  set report {}
  dict for {root indices} $chain_plan {
    if {![dict exists $domains $root]} {
      error "scan: no scan flops on $root"
    }
    set chains [split_by_location [dict get $domains $root] [llength $indices]]
    foreach chain $chains index $indices {
      set chain [fix_chain_end [start_near_port $chain "scan_in\[$index\]"]]
      connect_chain $chain $index
      puts "scan: chain $index on $root has [llength $chain] flops"
      lappend report $index $root [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]
    }
  }
  return $report
}

# Leaf nets of a clock tree in the tree's own order
# A net that clocks flip-flops is a leaf. The children of each net are taken
# from west to east, so sibling leaves follow each other.
proc tree_leaves {net} {
  set leaves {}
  set children {}
  set has_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      set has_flops 1
      continue
    }
    if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [instance_center $inst] x y
        lappend children [list $x $y [$output getNet]]
      }
    }
  }
  if {$has_flops} {
    lappend leaves $net
  }
  foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
    lappend leaves {*}[tree_leaves [lindex $child 2]]
  }
  return $leaves
}

# Connect one chain between the port buffers of scan_in and scan_out
proc connect_buffered_chain {chain index} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  set port_loads [$previous getITerms]
  if {[llength $port_loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [net_driver $out_net]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$index\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $previous
}

# Remove buffers that drive nothing after a restitch
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Stitch every domain again in clock leaf order
# Once the tree stands, flops that share a leaf net see nearly the same edge,
# so a shift path between them needs no hold buffer. The domain is ordered
# leaf by leaf in the tree's order and cut into chains of the lengths that
# the placement stitching gave.
proc restitch_by_leaf {chain_plan} {
  set block [ord::get_db_block]
  set domains [scan_flops_by_clock]
  set report {}
  dict for {root indices} $chain_plan {
    if {![dict exists $domains $root]} {
      error "scan: no scan flops on $root"
    }
    set flops [dict get $domains $root]
    set by_leaf {}
    foreach inst $flops {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    set leaf_count 0
    foreach net [tree_leaves [[$block findBTerm $root] getNet]] {
      if {[dict exists $by_leaf [$net getName]]} {
        lappend ordered {*}[serpentine [dict get $by_leaf [$net getName]]]
        dict unset by_leaf [$net getName]
        incr leaf_count
      }
    }
    if {[dict size $by_leaf] > 0 || [llength $ordered] != [llength $flops]} {
      error "scan: [llength $flops] flops on $root, of which the tree walk reached [llength $ordered]"
    }
    set total [llength $ordered]
    set chain_count [llength $indices]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set index [lindex $indices $chain]
      set first [expr {$chain * $total / $chain_count}]
      set last [expr {($chain + 1) * $total / $chain_count - 1}]
      set members [fix_chain_end [ends_near_ports [lrange $ordered $first $last] $index]]
      connect_buffered_chain $members $index
      set changes 0
      set previous ""
      foreach inst $members {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr changes
        }
        set previous $leaf
      }
      puts "scan: chain $index on $root has [llength $members] flops over [expr {$changes + 1}] leaf nets"
      lappend report $index $root [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]
    }
    puts "scan: $root has $total flops on $leaf_count leaf nets"
  }
  puts "scan: removed [remove_dead_buffers] buffers left without loads"
  return $report
}

proc write_scan_report {chains path} {
  set file [open $path w]
  puts $file "chain clock flops first last"
  foreach {index root count first last} $chains {
    puts $file "$index $root $count $first $last"
  }
  close $file
}
