# Top grid over the partitions whose supply pins are on M6

# Spacing that the rules ask between a strap and a stack's M8 pad, um, and
# the clearance that the straps are drawn with: the same, unless
# GRID_M8_CLEARANCE sets a smaller one to show the clearance check failing
set ::m8_rule_spacing 1.0
set ::m8_pad_clearance [expr {[info exists ::env(GRID_M8_CLEARANCE)] ? $::env(GRID_M8_CLEARANCE) : $::m8_rule_spacing}]
# Least width of a narrowed strap, um
set ::m8_least_width 0.5

proc grid_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Supply pin shapes on LAYER of INST, in the top's coordinates:
# a list of {net xmin ymin xmax ymax} in database units
proc partition_pin_shapes {inst layer} {
  set shapes {}
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$iterm getNet] getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

# Straight wires (no vias) of NET on LAYER: a list of dbSBox
proc net_layer_wires {net layer} {
  set wires {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] eq $layer} { lappend wires $sbox }
    }
  }
  return $wires
}

# M8 boxes of every via of NET that has M8 as one of its layers, inside AREA
# {xmin ymin xmax ymax}: a list of {xmin ymin xmax ymax}
proc net_m8_via_boxes {net area} {
  lassign $area ax0 ay0 ax1 ay1
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      if {[$sbox xMax] < $ax0 || [$sbox xMin] > $ax1 || [$sbox yMax] < $ay0 || [$sbox yMin] > $ay1} continue
      foreach box [$sbox getViaBoxes] {
        if {[[$box getTechLayer] getName] ne "M8"} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A V8 array for a crossing of an M9 strap and an M8 strap HEIGHT tall,
# with the cut size, pitch and columns of the grid's own M8 to M9 arrays
proc m8_m9_via {height} {
  set block [ord::get_db_block]
  set model ""
  foreach via [$block getVias] {
    if {[string match via8_9_1600_1600_* [$via getName]]} { set model $via; break }
  }
  if {$model eq ""} { error "grid: the top grid has no M8 to M9 array to copy" }
  set params [$model getViaParams]
  set cut [$params getYCutSize]
  set pitch [expr {$cut + [$params getYCutSpacing]}]
  set least [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
  set rows [expr {int(($height - 2 * $least - $cut) / $pitch) + 1}]
  if {$rows < 1} { error "grid: an M8 strap of [grid_um $height] um takes no V8 cut" }
  set name [format "via8_9_1600_%d_%d_%d_114_114" $height $rows [$params getNumCutCols]]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  $params setNumCutRows $rows
  $params setYBottomEnclosure [expr {($height - ($rows * $cut + ($rows - 1) * [$params getYCutSpacing])) / 2}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$model getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# Draw the cut M8 straps again across each partition with M6 supply pins,
# and join them to the M9 straps of their net
proc complete_m8_over_partitions {partition_layers} {
  global m8_pad_clearance m8_least_width m8_rule_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($m8_pad_clearance * $dbu)}]
  set least_width [expr {round($m8_least_width * $dbu)}]
  set m8 [[$block getTech] findLayer M8]
  set drawn 0
  dict for {master layer} $partition_layers {
    if {$layer ne "M6"} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set box [$inst getBBox]
      set px0 [$box xMin]; set py0 [$box yMin]; set px1 [$box xMax]; set py1 [$box yMax]
      set pins [partition_pin_shapes $inst M6]
      if {[llength $pins] == 0} { error "grid: [$inst getName] has no supply pins on M6" }
      # Every M8 shape of the stacks over the partition, both nets
      set pads {}
      foreach net_name {VDD VSS} {
        lappend pads {*}[net_m8_via_boxes [$block findNet $net_name] [list $px0 $py0 $px1 $py1]]
      }
      foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        # Rows of M8 strap pieces, keyed by their height
        set rows [dict create]
        foreach sbox [net_layer_wires $net M8] {
          dict lappend rows "[$sbox yMin] [$sbox yMax]" [list [$sbox xMin] [$sbox xMax]]
        }
        set m9 [net_layer_wires $net M9]
        set straps 0
        set vias 0
        dict for {span pieces} $rows {
          lassign $span y0 y1
          if {$y1 <= $py0 || $y0 >= $py1} continue
          # The gap across the partition: the last piece ending west of it
          # and the first starting east of it
          set west ""; set east ""
          foreach piece $pieces {
            lassign $piece x0 x1
            if {$x1 <= $px0 && ($west eq "" || $x1 > $west)} { set west $x1 }
            if {$x0 >= $px1 && ($east eq "" || $x0 < $east)} { set east $x0 }
            if {$x0 < $px1 && $x1 > $px0} { set west ""; set east ""; break }
          }
          if {$west eq "" || $east eq ""} continue
          # Narrow the strap to keep clear of every pad beside it
          set low $y0; set high $y1
          foreach pad $pads {
            lassign $pad bx0 by0 bx1 by1
            if {$by1 + $clearance <= $y0 || $by0 - $clearance >= $y1} continue
            if {($by0 + $by1) < ($y0 + $y1)} {
              set low [expr {max($low, $by1 + $clearance)}]
            } else {
              set high [expr {min($high, $by0 - $clearance)}]
            }
          }
          if {$high - $low < $least_width} {
            error [format "grid: the %s M8 strap at y = %.3f um leaves %.3f um between the pads over %s" \
              $net_name [grid_um $y0] [grid_um [expr {$high - $low}]] [$inst getName]]
          }
          # Overlap the ends of the pieces by 1 um; the narrowed strap lies
          # within their height, so the join adds no outline
          set x0 [expr {$west - $dbu}]
          set x1 [expr {$east + $dbu}]
          odb::dbSBox_create $swire $m8 $x0 $low $x1 $high STRIPE
          incr straps
          set via [m8_m9_via [expr {$high - $low}]]
          foreach strap $m9 {
            if {[$strap xMin] < $west || [$strap xMax] > $east} continue
            if {[$strap yMin] > $low || [$strap yMax] < $high} continue
            odb::dbSBox_create $swire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] [expr {($low + $high) / 2}] STRIPE
            incr vias
          }
        }
        puts [format "grid: %s over %s: %d M8 straps drawn again, %d V8 arrays to M9" $net_name [$inst getName] $straps $vias]
        incr drawn $straps
      }
      check_m8_clearance $inst $pads [expr {round($m8_rule_spacing * $dbu)}]
    }
  }
  return $drawn
}

# Every M8 strap drawn over INST keeps CLEARANCE from every pad in PADS,
# whichever net, in projection
proc check_m8_clearance {inst pads clearance} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set near 0
  foreach net_name {VDD VSS} {
    foreach sbox [net_layer_wires [$block findNet $net_name] M8] {
      if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]} continue
      foreach pad $pads {
        lassign $pad bx0 by0 bx1 by1
        if {$bx1 <= [$sbox xMin] || $bx0 >= [$sbox xMax]} continue
        set gap [expr {max($by0 - [$sbox yMax], [$sbox yMin] - $by1)}]
        if {$gap < $clearance} {
          incr near
          if {$near <= 5} {
            check_fail [format "grid: M8 of %s at (%.3f, %.3f) stands %.3f um from a pad over %s" $net_name \
              [grid_um $bx0] [grid_um $by0] [grid_um $gap] [$inst getName]]
          }
        }
      }
    }
  }
  if {$near == 0} {
    puts [format "check: M8 over %s keeps %.1f um from every stack's pad" [$inst getName] [grid_um $clearance]]
  }
}

# The top's grid, completed over the walker
proc top_grid_complete {partition_layers} {
  top_grid $partition_layers
  complete_m8_over_partitions $partition_layers
}
