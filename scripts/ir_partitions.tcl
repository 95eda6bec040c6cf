# Static IR drop of the top with the partitions' current along their pins

# Take the inputs from the environment
# IR_LAYOUT names the top's routed DEF. IR_RUN is the top's sign-off run, whose
# power/instances.tsv gives each cell's power; by default it is the newest run
# under build/signoff that read this DEF, or else whole-mre_top. IR_WALKER_RUN and
# IR_SLICE_RUN are the partitions' runs, whose report.json gives each
# partition's total. IR_BUMPS names the bump feed points, IR_LIMIT the largest
# drop in percent of the supply (2.0 by default), IR_TOTAL_LIMIT the largest
# drop of the top and the worst partition's own drop (from that partition's
# run) together (3.0 by default), IR_RAILS the rails to solve
# and IR_OUT the folder for the voltage files. IR_TAP_PITCH is the spacing of
# the terminal points along a partition pin in um (5.4 by default); a pitch
# longer than the pin leaves one point at its centre. The LEFs are read as
# flow/lib/picture.tcl reads them, from FLOW_PLATFORM and FLOW_BLOCKS.
set project_root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout [file normalize [setting IR_LAYOUT $project_root/build/mre_top/6_final.def]]
set partition_runs [list \
  mre_walker [file normalize [setting IR_WALKER_RUN $project_root/build/signoff/mre_walker]] \
  mre_slice [file normalize [setting IR_SLICE_RUN $project_root/build/signoff/mre_slice]]]
set bumps_file [file normalize [setting IR_BUMPS $project_root/signoff/mre_top_power.toml]]
set limit_pct [setting IR_LIMIT 2.0]
set total_limit_pct [setting IR_TOTAL_LIMIT 3.0]
set rails [setting IR_RAILS {VDD VSS}]
set out_dir [file normalize [setting IR_OUT $project_root/build/post/ir]]
set platform_dir [setting FLOW_PLATFORM [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set blocks [setting FLOW_BLOCKS [list \
  mre_walker $project_root/build/mre_walker/mre_walker.lef {} \
  mre_slice $project_root/build/mre_slice/mre_slice.lef {}]]

# Supply and layer resistances of the sign-off command's IR check
# Both are typed in from its script build/signoff/whole-mre_top/ir/VDD.tcl
# (volts and the ohms list): ohms per square on the metals, ohms per cut on
# the vias.
set supply 0.7
set layer_ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2
  M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401
  V8 6.3 M9 0.401 V9 6.3 Pad 0.401}

# Pitch of the terminal points along a partition's supply pin
# Inside each partition an M5 or M6 strap of its own grid crosses every
# supply pin each 5.4 um (flow/lib/pdn.tcl), and the current leaves the pin
# through the vias of those straps. Each point is a cell of its own with a
# fixed share of the current. Points that shared one instance pin would be
# tied together by the solver through that pin's node, which acts as a
# lossless bus across the partition and hides the drop along its pins.
set tap_pitch_um [setting IR_TAP_PITCH 5.4]

# Share of the top's cells, in percent, that may lack a power in the run's
# file (2 by default). A layout from before routing, judged with a routed
# run's powers, lacks its clock and repair buffers; IR_UNMATCHED raises the
# share for such a run, and the log prints the count.
set unmatched_pct [setting IR_UNMATCHED 2]

proc fail {message} {
  puts "ir_partitions: $message"
  puts "ir_partitions: FAILED"
  exit 1
}

if {[catch {

set start [clock seconds]
puts "ir_partitions: top from $layout"
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  fail "IR_LIMIT is not a positive number: $limit_pct"
}
if {![string is double -strict $total_limit_pct] || $total_limit_pct <= 0} {
  fail "IR_TOTAL_LIMIT is not a positive number: $total_limit_pct"
}
if {![string is double -strict $unmatched_pct] || $unmatched_pct < 0} {
  fail "IR_UNMATCHED is not a share in percent: $unmatched_pct"
}
if {![string is double -strict $tap_pitch_um] || $tap_pitch_um <= 0} {
  fail "IR_TAP_PITCH is not a positive number: $tap_pitch_um"
}

# Find the sign-off run of this layout
if {![file isfile $layout]} {
  fail "missing input $layout"
}
set layout_md5 [lindex [exec md5sum $layout] 0]
puts "ir_partitions: layout MD5 $layout_md5"
proc same_layout {dir} {
  global layout layout_md5
  set def $dir/layout/final.def
  return [expr {[file isfile $def] && [file size $def] == [file size $layout]
    && [lindex [exec md5sum $def] 0] eq $layout_md5}]
}
if {[info exists ::env(IR_RUN)]} {
  set run_dir [file normalize $::env(IR_RUN)]
} else {
  set run_dir [file normalize $project_root/build/signoff/whole-mre_top]
  set runs [glob -nocomplain -type d $project_root/build/signoff/*]
  set runs [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} $runs]
  foreach dir $runs {
    if {[file isfile $dir/power/instances.tsv] && [same_layout $dir]} {
      set run_dir [file normalize $dir]
      break
    }
  }
}
puts "ir_partitions: cell powers from the sign-off run $run_dir"

# Check that every input is there
set cell_powers $run_dir/power/instances.tsv
set inputs [list $layout $cell_powers $bumps_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach {name dir} $partition_runs {
  lappend inputs $dir/report.json
}
foreach {block lef lib} $blocks {
  lappend inputs $lef
}
foreach input $inputs {
  if {![file isfile $input]} {
    fail "missing input $input"
  }
}

# Check that the DEF is complete
# The layout may be rewritten by the flow while this runs.
set file [open $layout]
seek $file -200 end
set tail [read $file]
close $file
if {![regexp {END DESIGN\s*$} $tail]} {
  fail "$layout does not end with END DESIGN, it may still be written"
}

# Read the partitions' total power
proc json_value {file path} {
  set code {
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[key]
print(value)
}
  return [exec python3 -c $code $file $path]
}
set partition_watts {}
foreach {name dir} $partition_runs {
  set mw [json_value $dir/report.json figures.power_mw]
  if {![string is double -strict $mw] || $mw <= 0} {
    fail "$dir/report.json gives power_mw $mw"
  }
  dict set partition_watts $name [expr {$mw * 1e-3}]
  set verdict [json_value $dir/report.json verdict]
  puts [format "ir_partitions: %s %.3f mW from %s (verdict %s)" $name $mw $dir/report.json $verdict]
}

# Read each partition's own drop on each rail, from its run's IR items
# (text such as "0.70343 % (at most 1), ..."), for the drop of the two
# levels together
proc partition_drops {file} {
  set code {
import json, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    print(item["name"], item["status"], item["text"].split(" %")[0])
}
  return [exec python3 -c $code $file]
}
set own_drops {}
foreach {name dir} $partition_runs {
  foreach line [split [partition_drops $dir/report.json] "\n"] {
    if {![regexp {^drop/(\S+) (\S+) (\S+)$} $line -> rail status pct] || ![string is double -strict $pct]} {
      fail "unparsed IR item in $dir/report.json: $line"
    }
    dict set own_drops $name $rail $pct
  }
  foreach rail $rails {
    if {![dict exists $own_drops $name $rail]} {
      fail "$dir/report.json gives no IR drop of $rail"
    }
  }
}

# Read the bump feed points
# Every line of the file is checked: a point is a layer and x and y in um.
set code {
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb"))["power"]
for net, points in power["sources"].items():
    for layer, x, y in points:
        print(net, layer, float(x), float(y))
}
set bumps {}
foreach line [split [exec python3 -c $code $bumps_file] "\n"] {
  if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> net layer x y]} {
    fail "unparsed feed point in $bumps_file: $line"
  }
  dict lappend bumps $net [list $layer $x $y]
}
foreach rail $rails {
  if {![dict exists $bumps $rail]} {
    fail "$bumps_file has no feed points for $rail"
  }
  puts "ir_partitions: $rail fed at [llength [dict get $bumps $rail]] bump points from $bumps_file"
}

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform_dir/lef/fakeram_256x*.lef $platform_dir/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
foreach {block lef lib} $blocks {
  read_lef $lef
}
read_def $layout
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the layer resistances
foreach {name ohms} $layer_ohms {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    fail "the technology has no layer $name"
  }
  $layer setResistance $ohms
}

# Set the rail voltages
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL" || $net eq ""} {
    fail "the layout has no net $rail"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Read each cell's power
# A run of another layout still serves when it names nearly every cell of
# this one, and the note says so.
set file [open $cell_powers]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $cell_powers: $header"
}
set watts [dict create]
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line $line_number of $cell_powers: $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $file
puts "ir_partitions: [dict size $watts] instance powers from $cell_powers"
if {[same_layout $run_dir]} {
  puts "ir_partitions: the sign-off run read this layout"
} else {
  puts "ir_partitions: note: the sign-off run $run_dir read another layout, so the cell powers are taken by instance name from its file"
}

# Set the cells' power
set partitions {}
set cell_total 0.0
set cells 0
set unmatched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_watts $master]} {
    lappend partitions $inst
    continue
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    fail "block [$inst getName] of $master has no sign-off run for its power"
  }
  incr cells
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set cell_total [expr {$cell_total + $power}]
  } else {
    incr unmatched
  }
}
puts [format "ir_partitions: %d top cells, %.3f mW, %d without a power" $cells [expr {$cell_total * 1e3}] $unmatched]
if {$unmatched > $unmatched_pct / 100.0 * $cells} {
  fail "$unmatched of $cells cells have no power in $cell_powers, which belongs to another netlist"
}
if {[llength $partitions] == 0} {
  fail "the layout has no partition"
}

# Turn the rails' block pins into wires
# The feed points alone then feed each rail.
set wires {}
foreach rail $rails {
  set net [$block findNet $rail]
  set wire [odb::dbSWire_create $net ROUTED]
  dict set wires $rail $wire
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
}

# Place a partition pin's box in the top
proc place_box {inst box} {
  lassign [$inst getOrigin] ox oy
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    MX { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
    MY { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
    R180 { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
    R90 { set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1] }
    R270 { set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]] }
    MXR90 { set corners [list $y0 $x0 $y1 $x1] }
    MYR90 { set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]] }
    default { error "unknown orientation [$inst getOrient]" }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] [expr {max($ay, $by) + $oy}]]
}

# Spread each partition's current along its supply pins
# Each pin shape stays as a wire of the rail, the partition leaves the rail,
# and terminal points at the tap pitch along the shape share its current
# evenly.
set pitch [expr {round($tap_pitch_um * $dbu)}]
puts "ir_partitions: terminal points every $tap_pitch_um um along the partitions' pins"
set tap_points {}
set tap_masters {}
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  foreach rail $rails {
    set net [$block findNet $rail]
    set points {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia]} {
            error "partition pin of $master holds a via"
          }
          set layer [$box getTechLayer]
          lassign [place_box $inst $box] x0 y0 x1 y1
          odb::dbSBox_create [dict get $wires $rail] $layer $x0 $y0 $x1 $y1 STRIPE
          set width [expr {min($x1 - $x0, $y1 - $y0)}]
          set length [expr {max($x1 - $x0, $y1 - $y0)}]
          set count [expr {max(1, $length / $pitch)}]
          set tap_master ir_tap_${rail}_[$layer getName]_$width
          dict set tap_masters $tap_master [list $rail [$layer getName] $width [$net getSigType]]
          for {set i 0} {$i < $count} {incr i} {
            set along [expr {($length - ($count - 1) * $pitch) / 2 + $i * $pitch}]
            if {$x1 - $x0 >= $y1 - $y0} {
              set x [expr {$x0 + $along - $width / 2}]
              set y $y0
            } else {
              set x $x0
              set y [expr {$y0 + $along - $width / 2}]
            }
            lappend points [list $tap_master $x $y]
          }
        }
      }
      $iterm disconnect
    }
    if {[llength $points] == 0} {
      fail "[$inst getName] has no pin on $rail"
    }
    dict set tap_points [$inst getName] $rail $points
  }
}

# Write and read the terminal cells, one for each rail, layer and pin width
# A cell read from a LEF is known to the timing network, which the solver
# walks for the instances' power.
file mkdir $out_dir
set tap_lef $out_dir/ir_taps_[join $rails _].lef
set file [open $tap_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {name shape} $tap_masters {
  lassign $shape rail layer width use
  set size [format %.3f [expr {double($width) / $dbu}]]
  puts $file "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $file "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 $size $size ;\n    END\n  END $rail"
  puts $file "END $name\n"
}
puts $file "END LIBRARY"
close $file
read_lef $tap_lef

# Place the terminal cells and give each its share
set tap_total {}
foreach rail $rails {
  dict set tap_total $rail 0.0
}
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  foreach rail $rails {
    set net [$block findNet $rail]
    set points [dict get $tap_points [$inst getName] $rail]
    set power [expr {[dict get $partition_watts $master] / [llength $points]}]
    dict set tap_total $rail [expr {[dict get $tap_total $rail] + $power * [llength $points]}]
    set index 0
    foreach point $points {
      lassign $point tap_master x y
      set tap [odb::dbInst_create $block [$db findMaster $tap_master] ir_tap_[$inst getName]_${rail}_$index]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      [$tap findITerm $rail] connect $net
      psm::set_inst_power $tap [sta::cmd_scene] $power
      incr index
    }
    puts [format "ir_partitions: %s %s current over %d points, %.2f uA each" [$inst getName] $rail [llength $points] [expr {$power / $supply * 1e6}]]
  }
}

# Report the current of each rail
foreach rail $rails {
  set partition_ma [expr {[dict get $tap_total $rail] / $supply * 1e3}]
  set cell_ma [expr {$cell_total / $supply * 1e3}]
  puts [format "ir_partitions: %s draws %.2f mA, %.2f mA at the partitions' pins and %.2f mA in top cells" \
    $rail [expr {$partition_ma + $cell_ma}] $partition_ma $cell_ma]
}

# Feed each rail at its bump points
# A point becomes a square pin as wide as the wire of the rail under it.
foreach rail $rails {
  set net [$block findNet $rail]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend shapes $box
      }
    }
  }
  set port [odb::dbBTerm_create $net ir_feed_$rail]
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $bumps $rail] {
    lassign $point layer_name x_um y_um
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
      fail "feed point on unknown layer $layer_name"
    }
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set width 0
    foreach box $shapes {
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set width [expr {min([$box getDX], [$box getDY])}]
        break
      }
    }
    if {$width == 0} {
      fail "$rail feed point $layer_name $x_um $y_um lies on no wire of $rail"
    }
    set half [expr {$width / 2}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# Solve each rail and find its worst drop
set limit_v [expr {$limit_pct / 100.0 * $supply}]
set results {}
foreach rail $rails {
  puts "ir_partitions: solving $rail"
  set voltage_file $out_dir/$rail.voltage.csv
  file delete -force $voltage_file
  analyze_power_grid -net $rail -voltage_file $voltage_file
  if {![file isfile $voltage_file]} {
    fail "the solver wrote no $voltage_file"
  }
  set nominal [expr {[[$block findNet $rail] getSigType] eq "GROUND" ? 0.0 : $supply}]
  set file [open $voltage_file]
  gets $file
  set worst -1.0
  set where {}
  set worst_partition {}
  set count 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $voltage_file: $line"
    }
    lassign $fields name terminal layer x y volts
    incr count
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $name $x $y]
    }
    if {[regexp {^ir_tap_(.+)_[A-Z]+_\d+$} $name -> owner]} {
      if {![dict exists $worst_partition $owner] || $drop > [lindex [dict get $worst_partition $owner] 0]} {
        dict set worst_partition $owner [list $drop $x $y]
      }
    }
  }
  close $file
  if {$count == 0} {
    fail "$voltage_file holds no terminal"
  }
  lassign $where name x y
  set pct [expr {$worst / $supply * 100.0}]
  set owner [expr {[regexp {^ir_tap_(.+)_[A-Z]+_\d+$} $name -> part] ? "pin of $part" : "cell $name"}]
  puts [format "ir_partitions: %s worst drop %.2f mV (%.2f%%) at %s, (%s, %s) um, over %d terminals" $rail [expr {$worst * 1e3}] $pct $owner $x $y $count]
  dict for {part figures} $worst_partition {
    lassign $figures drop px py
    puts [format "ir_partitions: %s worst pin point of %s %.2f mV at (%s, %s) um" $rail $part [expr {$drop * 1e3}] $px $py]
  }
  dict set results $rail $pct
}

# Judge the drops
set failed 0
foreach rail $rails {
  set pct [dict get $results $rail]
  set verdict [expr {$pct > $limit_pct ? "over" : "within"}]
  puts [format "ir_partitions: %s %.2f%% of %.1f V, %s the limit of %.2f%%" $rail $pct $supply $verdict $limit_pct]
  if {$pct > $limit_pct} {
    set failed 1
  }
  # The top's drop and the worst partition's own drop add up at a cell of
  # that partition
  set worst_own 0.0
  set worst_name {}
  dict for {name drops} $own_drops {
    if {[dict get $drops $rail] > $worst_own} {
      set worst_own [dict get $drops $rail]
      set worst_name $name
    }
  }
  set total [expr {$pct + $worst_own}]
  set verdict [expr {$total > $total_limit_pct ? "over" : "within"}]
  puts [format "ir_partitions: %s %.2f%% in the top and %.2f%% in %s, %.2f%% together, %s the limit of %.2f%%" \
    $rail $pct $worst_own $worst_name $total $verdict $total_limit_pct]
  if {$total > $total_limit_pct} {
    set failed 1
  }
}
puts "ir_partitions: took [expr {[clock seconds] - $start}] s"
if {$failed} {
  fail "the drop exceeds $limit_pct% of the supply in the top, or $total_limit_pct% with a partition's own"
}
puts "ir_partitions: passed"

} error]} {
  fail "error: $error"
}
exit 0
