# Walker partition, scan shift

# Define the shift clock
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories
# Their Liberty views are typical only, so delays and checks get 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Select scan shift
# Hold scan_en high so that every flop takes its chain input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports
# Leave the drivers out where the top's timing views are written, because the
# model would count the driving cell into every arc.
if {![info exists ::partition_views] || !$::partition_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Give every port half the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside [expr {0.50 * $period}]
set_input_delay {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
