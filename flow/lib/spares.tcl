# Spare cells

# Gate mix of one group
# The kit has no 2:1 mux cell, so AO22 with an inverter on its select serves
# as one.
set spare_gates_regular {
  INVx1 2 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 AOI21x1 1 OAI21x1 1
  AOI22x1 1 OAI22x1 1 XOR2x2 1 XNOR2x2 1 AO22x1 1
}
set spare_gates_node {
  INVx1 1 NAND2x1 3 NOR2x1 1 NAND3x1 1 NOR3x1 2 OAI21x1 1 AOI22x1 2 XOR2x2 4
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Registers of the level, spares aside
proc spare_registers {{pattern *}} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] && [string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc spare_center {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [instance_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Commonest flop master and clock among some registers
proc spare_flop_kind {registers} {
  set masters {}
  set clocks {}
  foreach inst $registers {
    dict incr masters [[$inst getMaster] getName]
    dict incr clocks [clock_root [$inst findITerm CLK]]
  }
  set master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  return [list $master $clock]
}

# Add one spare flop on a tie net and a clock port's net
proc insert_spare_flop {name master clock tie_net} {
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $tie_net
  }
  [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  return $flop
}

# Place one group as a row of cells about a point
# Every input is held by the group's own tie cell and every output stays
# open. The flop hangs on its clock port's net, so the tree takes it as a
# sink and an ECO that uses it leaves the tree alone.
proc insert_spare_group {name x y gates flop_master clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  dict for {gate count} $gates {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_L] ${name}_[string tolower $gate]_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  lappend cells [insert_spare_flop ${name}_flop $flop_master $clock $tie_net]

  # Lay the row out centred on the point, at a row's height
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / [dbu 0.054] * [dbu 0.054]}]
  set bottom [expr {[$core yMin] + ($y - [$core yMin]) / [dbu 0.27] * [dbu 0.27]}]
  foreach inst $cells {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }

  # Keep the gates and the tie net from repair
  # The flop stays free, because the tree builder will not connect a flop
  # that is marked this way.
  foreach inst [lrange $cells 0 end-1] {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

# Insert the level's spare groups
# A regular pattern puts a group at the centre of the registers of each
# square of the pitch, and a node set spreads groups along named registers.
proc insert_spares {pitch reach {node_patterns {}} {node_groups 0}} {
  global spare_gates_regular spare_gates_node
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [dbu $pitch]
  set registers [spare_registers]
  set squares {}
  foreach inst $registers {
    lassign [instance_center $inst] x y
    dict lappend squares "[expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]" $inst
  }

  # Regular pattern
  # A square with fewer than eight registers is left to its neighbours, unless
  # one of them lies out of their reach (see below).
  set groups {}
  set cells 0
  set index 0
  set sparse {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    set members [dict get $squares $key]
    if {[llength $members] < 8} {
      lappend sparse $key
      continue
    }
    lassign [spare_center $members] x y
    lassign [spare_flop_kind $members] master clock
    set name [format spare_r%02d $index]
    incr cells [insert_spare_group $name $x $y $spare_gates_regular $master $clock]
    lappend groups [list $name $x $y]
    incr index
  }
  set regular [llength $groups]

  # Give every clock a spare flop
  # A clock whose registers are outnumbered in every square gets one more
  # flop in the group nearest the centre of its registers.
  set covered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_r*_flop [$inst getName]]} {
      dict set covered [clock_root [$inst findITerm CLK]] 1
    }
  }
  set by_clock {}
  foreach inst $registers {
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
  dict for {clock members} $by_clock {
    if {[dict exists $covered $clock] || [llength $groups] == 0} {
      continue
    }
    lassign [spare_center $members] x y
    set nearest [lindex [lsort -real -index 0 [lmap group $groups {
      list [expr {hypot($x - [lindex $group 1], $y - [lindex $group 2])}] {*}$group
    }]] 0]
    lassign $nearest distance name gx gy
    set master [lindex [spare_flop_kind $members] 0]
    set tie_net [$block findNet ${name}_tie_net]
    $tie_net setDoNotTouch 0
    set flop [insert_spare_flop ${name}_flop_$clock $master $clock $tie_net]
    $tie_net setDoNotTouch 1
    $flop setLocation $gx [expr {[$core yMin] + ($gy - [$core yMin]) / [dbu 0.27] * [dbu 0.27]}]
    $flop setPlacementStatus PLACED
    incr cells
    puts "spares: $clock has its spare flop in $name"
  }

  # Node set
  # The named registers are cut into runs along their longer side, and a
  # group goes to the centre of each run.
  set node_registers {}
  foreach pattern $node_patterns {
    lappend node_registers {*}[spare_registers $pattern]
  }
  if {$node_groups > 0} {
    if {[llength $node_registers] < $node_groups} {
      error "spares: [llength $node_registers] registers match $node_patterns, fewer than $node_groups groups"
    }
    set points {}
    foreach inst $node_registers {
      lappend points [list {*}[instance_center $inst] $inst]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set total [llength $points]
    for {set group 0} {$group < $node_groups} {incr group} {
      set run [lmap point [lrange $points [expr {$group * $total / $node_groups}] [expr {($group + 1) * $total / $node_groups - 1}]] {lindex $point 2}]
      lassign [spare_center $run] x y
      lassign [spare_flop_kind $run] master clock
      set name [format spare_n%02d $group]
      incr cells [insert_spare_group $name $x $y $spare_gates_node $master $clock]
      lappend groups [list $name $x $y]
    }
  }

  # Cover the sparse squares out of reach
  # A sparse square whose register lies beyond the reach of every group gets
  # a group of its own at the centre of its registers.
  foreach key $sparse {
    set members [dict get $squares $key]
    set far 0
    foreach inst $members {
      lassign [instance_center $inst] x y
      set near 0
      foreach group $groups {
        if {hypot($x - [lindex $group 1], $y - [lindex $group 2]) <= [dbu $reach]} {
          set near 1
          break
        }
      }
      if {!$near} {
        set far 1
        break
      }
    }
    if {!$far} {
      continue
    }
    lassign [spare_center $members] x y
    lassign [spare_flop_kind $members] master clock
    set name [format spare_r%02d $index]
    incr cells [insert_spare_group $name $x $y $spare_gates_regular $master $clock]
    lappend groups [list $name $x $y]
    incr index
    incr regular
    puts "spares: $name covers a sparse square of [llength $members] registers"
  }
  global_connect

  # Measure each register's distance to its nearest group
  set worst 0
  set worst_name ""
  foreach inst $registers {
    lassign [instance_center $inst] x y
    set nearest ""
    foreach group $groups {
      set distance [expr {hypot($x - [lindex $group 1], $y - [lindex $group 2])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  puts [format "spares: %d regular and %d node groups, %d cells, %.1f um2" $regular [expr {[llength $groups] - $regular}] $cells $area]
  puts [format "spares: every register within %.1f um of a group (at most %.1f), the farthest %s" [microns $worst] $reach $worst_name]
  if {[microns $worst] > $reach} {
    check_fail [format "register %s lies %.1f um from the nearest spare group, over %.1f" $worst_name [microns $worst] $reach]
  }
}
