# Kasungu-MRE top level, functional mode

# Take the core period of the speed grade
source constraints/grades.tcl

# Define the clocks
set fabric_period 2500
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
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

# Select functional mode
# Hold scan_en low so that the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Find the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Time the descriptor, 45% outside
set outside [expr {0.45 * $core_period}]
set_input_delay {*}$core -max $outside [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max $outside [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Time the release, 40% outside
set outside [expr {0.40 * $core_period}]
set_output_delay {*}$core -max $outside [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rel_valid rel_data[*]}]
set_input_delay {*}$core -max $outside [get_ports rel_ready]
set_input_delay {*}$core -min 0 [get_ports rel_ready]

# Time the copy lanes and port ready, 65% outside
set outside [expr {0.65 * $core_period}]
set_output_delay {*}$core -max $outside [get_ports {lane_valid[*] lane_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay {*}$core -max $outside [get_ports {port_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {port_ready[*]}]

# Time the AHB-Lite slave, half of clk_fabric outside
set outside [expr {0.50 * $fabric_period}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max $outside $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $outside $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Time the scan ports, half of each chain's clock outside
# Chains 0 to 21 shift on clk_core and chain 22 on clk_fabric.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set outside [expr {0.50 * $core_period}]
set_input_delay {*}$core -max $outside $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $outside $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set outside [expr {0.50 * $fabric_period}]
set_input_delay {*}$fabric -max $outside [get_ports {scan_in[22]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$fabric -max $outside [get_ports {scan_out[22]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[22]}]

# Bound the reset pins
# The core reset pin is asynchronous and reaches only the first stages of
# synchronizers in both domains, so its wire gets one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# Skip hold on the core reset pin, because its synchronizers take an edge in any phase.
set_false_path -hold -from [get_ports rst_core_n]
# Bound the fabric reset pin to 50 ps. It reaches only its synchronizer's
# first stage and the bridge's sample of the pin, which is taken at the edge
# that takes the write data. A master reset with the pin may drive other
# write data from the fall itself, so the sample must see a fall no later
# than the write-data flops see that data. The bound keeps the pin's path
# short; the write data's paths are held from below only by their hold
# checks, so the order of the two is measured on each layout (Top level,
# Resets).
set_max_delay -ignore_clock_latency 50 -from [get_ports rst_fabric_n]
# Skip hold on the fabric reset pin, because both flops that take it sample it in any phase.
set_false_path -hold -from [get_ports rst_fabric_n]

# Bound the bridge crossings
# Fabric to core: the held address and data must settle within one clk_core
# period, because the core side copies them two synchronizer stages after
# the request can first be seen.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Skip hold from fabric to core, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Core to fabric: the read data must settle within one clk_fabric period,
# because the slave samples it two stages after the acknowledge.
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Skip hold from core to fabric, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
