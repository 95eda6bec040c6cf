# Walker partition, functional mode

# Take the core period of the speed grade
source constraints/grades.tcl

# Define the core clock
set period $core_period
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

# Select functional mode
# Hold scan_en low so that the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
# Leave the drivers out where the top's timing views are written, because the
# model would count the driving cell into every arc.
if {![info exists ::partition_views] || !$::partition_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budget the ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside [expr {$period - $partition_port_inside}]
set reset_outside [expr {$period - $partition_reset_inside}]

# Time the descriptor and release
set_input_delay {*}$core -max $outside [get_ports {desc_valid desc_data[*] rel_ready}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*] rel_ready}]
set_output_delay {*}$core -max $outside [get_ports {desc_ready rel_valid rel_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc_ready rel_valid rel_data[*]}]

# Time the broadcast and the slice returns
set_output_delay {*}$core -max $outside [get_ports {bcast_valid bcast_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {bcast_valid bcast_data[*]}]
set_input_delay {*}$core -max $outside [get_ports {credit_node[*] credit_packet[*] count_valid[*] count_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {credit_node[*] credit_packet[*] count_valid[*] count_data[*]}]

# Time the register bus
set_input_delay {*}$core -max $outside [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max $outside [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Time the scan ports
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Time the partition reset
set_input_delay {*}$core -max $reset_outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
