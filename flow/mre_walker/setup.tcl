# Walker settings

set top mre_walker
set macro_masters {fakeram_256x128 fakeram_256x64}
set block_views {}
set sdc_files $::env(FLOW_SDC)

# Floorplan
set utilization 0.50
set macro_halo 2.0
set pin_layers {M4 M5}

# Layers and grid
set signal_layers M2-M6
set clock_layers M4-M6
set power_grid [list partition_grid M6 $macro_masters]

# Scan chains on clk_core
set scan_plan [list clk_core {}]
for {set chain 0} {$chain < [package_value WALKER_CHAINS]} {incr chain} {
  dict lappend scan_plan clk_core $chain
}

# Placement
set place_density 0.62

# Spares
# A group every 36 um keeps each register within 40 um of one, and six more
# follow the node registers, where the node-read path takes late changes.
set spare_pitch 36
set spare_reach 40
set spare_node_patterns {u_loop.node_data* u_loop.node_context* u_loop.read_bank*}
set spare_node_groups 6

# Nets that the hairpin ECO joins, kept from repair
set kept_net_file eco/mre_walker_hairpin_gates.txt

# Cells that the hairpin ECO joins, held through each repair
# These are the registers whose outputs the gate list reads, and the drivers
# of the D pins whose logic it takes over (the drop bit and the error
# read-back). The drivers of the kept nets are held with them.
set kept_cell_prefixes {
  u_loop.node_data u_loop.node_context u_loop.read_bank u_loop.node_valid
  {u_loop.bcast_data[30]} {u_regs.cfg_rdata[3]} {u_regs.write_data[3]}
  u_regs.register_request u_regs.access_write
}
set kept_driver_pins {{u_loop.bcast_data[30]} D {u_regs.cfg_rdata[3]} D}

# Paths reported on their own
# The node loop runs from a node bank's read data to the next bank's address
# and enable in one cycle.
set key_paths [list node_loop [list -to [list u_loop.g_bank*/addr_in* u_loop.g_bank*/ce_in]]]

# Clock tree and repair
set repair_corners {slow fast}
set tree_clocks {clk_core}
set setup_margin 20
set hold_margin 8
set hold_on_estimates 1

# Routing
set layer_adjustment 0.25
