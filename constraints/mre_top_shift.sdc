# Kasungu-MRE top level, scan shift

# Take the core period of the speed grade
source constraints/grades.tcl

# Define the shift clocks
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_fabric -period $period [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the partitions when one view stands for every corner
# Before their corner views exist, the slow view serves at every corner and
# counts as a view of one corner, so it gets 10% each way.
if {[info exists ::single_partition_view] && $::single_partition_view} {
  foreach partition {mre_walker mre_slice} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$partition]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$partition]
  }
}

# Select scan shift
# Hold scan_en high so that every flop takes its chain input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Find the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set outside [expr {0.50 * $period}]

# Time the core ports, half the shift period outside
set core_inputs [get_ports {desc_valid desc_data[*] rel_ready port_ready[*] scan_en}]
set core_outputs [get_ports {desc_ready rel_valid rel_data[*] lane_valid[*] lane_data[*]}]
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Time the fabric ports, half the shift period outside
# Chain 22 holds the fabric registers of the top.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[22]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[22]}]
set_input_delay {*}$fabric -max $outside $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $outside $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Bound the reset pins
# The reset pins stay asynchronous in shift, so they keep the functional
# bounds: one clk_core period for the core reset pin, 50 ps for the fabric's.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# Skip hold on the core reset pin, because its synchronizers take an edge in any phase.
set_false_path -hold -from [get_ports rst_core_n]
# Bound the fabric reset pin to 50 ps, as in functional mode: it reaches only
# its synchronizer's first stage and the bridge's sample of the pin, whose
# path the bound keeps short.
set_max_delay -ignore_clock_latency 50 -from [get_ports rst_fabric_n]
# Skip hold on the fabric reset pin, because both flops that take it sample it in any phase.
set_false_path -hold -from [get_ports rst_fabric_n]

# Bound the bridge crossings
# The shift clocks are as unrelated as the functional ones, so the bridge
# keeps its functional bounds of one receiving period each way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Skip hold from fabric to core, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Bound core to fabric paths to one functional clk_fabric period, as in functional mode.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Skip hold from core to fabric, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
