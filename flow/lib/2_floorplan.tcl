# Floorplan stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/pdn.tcl
source $flow_root/flow/$level/setup.tcl

# Read the netlist
read_views
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints $sdc_files
check_constraints
if {[info exists kept_net_file]} {
  keep_listed_nets $flow_root/$kept_net_file
}

# Outline, macros and pins
source $flow_root/flow/$level/floorplan.tcl
set_wire_values

# Rows around macros, and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
cover_untapped_rows

# Scan flops
swap_scan_flops

# Power grid
{*}$power_grid

check_macros
check_supplies 0
report_design_area
save_stage 2_floorplan
finish_checks floorplan
