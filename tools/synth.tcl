# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $out_dir/synth
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# Read the libraries
# LVT comes first, so it gives the flip-flops and the clock gates. The macro
# views come last, because the first file sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  puts "synth: reading $lib"
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
puts "synth: reading [llength $::env(SYNTH_FILES)] RTL files for $top"
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name, and the scan chains are
# stitched on the flip-flops that synthesis leaves.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Constrain and build
# Made-up net names follow what each net computes, so that a net that the
# hairpin ECO joins keeps its name when other logic of the RTL changes.
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}
synthesize -content_names -stages $report_dir/stages
report_results

# Write the netlist and reports
write_netlist $out_dir/1_synth.v
report_cell_usage > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 10 > $report_dir/timing.rpt
write_register_record $report_dir/registers.tsv
puts "synth: wrote $out_dir/1_synth.v"
