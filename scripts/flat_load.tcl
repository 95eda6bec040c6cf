# Flat timing session: the top linked with the partitions' routed netlists

# Take the mode and corner from the environment
# FLAT_MODE is func or shift, FLAT_CORNER is slow or fast, and FLAT_BUILD
# names the folder of the routed levels. FLAT_PATHS boundary paths are listed
# for each partition and check, 3 by default. FLAT_SDC may name another file in place of
# the top's constraints of the mode.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 3}]
set partitions {u_walker mre_walker u_slice0 mre_slice u_slice1 mre_slice u_slice2 mre_slice u_slice3 mre_slice}
set failures 0
puts "flat_timing: mode $mode at the $corner corner from $build"

proc fail {text} {
  global failures
  incr failures
  puts "flat_timing: FAIL  $text"
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "flat_timing: FAIL  missing $path"
    exit 1
  }
  return $path
}

# Read the cells of the corner
# The memories have typical views only, which serve at every corner under
# the 10% derate of the partitions' constraints.
set corner_tag [dict get {slow SS fast FF} $corner]
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty [need_file $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_AO_${flavour}_${corner_tag}_nldm_211120.lib.gz]
  read_liberty [need_file $liberty_dir/asap7sc7p5t_OA_${flavour}_${corner_tag}_nldm_211120.lib.gz]
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty [need_file $liberty_dir/$macro.lib]
}

# Link the top with the partitions' own netlists
foreach level {mre_walker mre_slice mre_top} {
  read_verilog [need_file $build/$level/6_final.v]
}
link_design mre_top
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Annotate each level's extracted wires
read_spef [need_file $build/mre_top/6_final.spef]
foreach {instance level} $partitions {
  read_spef -path $instance [need_file $build/$level/6_final.spef]
}
# Fail on a loaded net without parasitics
# The annotation report also lists outputs that drive no net, which are
# counted but pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
  set unannotated 0
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts "flat_timing: no parasitics on $name"
  }
}
puts "flat_timing: $unannotated drivers without parasitics, $loaded of them with loads"
if {$loaded > 0} {
  fail "$loaded loaded nets have no parasitics"
}

# Read the top's constraints and the memory derates
# The derates come from the partitions' own files, so that the flat run
# weighs the memories exactly as the partitions do.
set ::clock_tree_built 1
set ::single_partition_view 0
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project_root/constraints/mre_top_$mode.sdc"}]
read_sdc [need_file $sdc]
foreach level {mre_walker mre_slice} {
  set file [open [need_file $project_root/constraints/${level}_$mode.sdc]]
  set text [read $file]
  close $file
  if {![regexp {\nforeach macro \{[^\}]*\} \{\n(?:[^\n]*set_timing_derate[^\n]*\n)+\}} $text block]} {
    fail "no memory derates in ${level}_$mode.sdc"
    continue
  }
  eval $block
}

