# Slice settings

set top mre_slice
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set block_views {}
set sdc_files $::env(FLOW_SDC)

# Floorplan
set utilization 0.54
set macro_halo 2.0
set pin_layers {M4 M5}

# Layers and grid
set signal_layers M2-M5
set clock_layers M4-M5
set power_grid [list partition_grid M5 $macro_masters]

# Scan chains on clk_core
set scan_plan [list clk_core {}]
for {set chain 0} {$chain < [package_value SLICE_CHAINS]} {incr chain} {
  dict lappend scan_plan clk_core $chain
}

# Placement
set place_density 0.66

# Spares
set spare_pitch 30
set spare_reach 34
set spare_node_patterns {}
set spare_node_groups 0
set key_paths {}

# Clock tree and repair
set repair_corners {slow fast}
set tree_clocks {clk_core}
set setup_margin 20
set hold_margin 8
set hold_on_estimates 1
# Repair at 1.0 GHz left the slice with more SLVT cells than release 1.4's
# (425 against about 380), most of them on paths that keep far more setup
# slack once routed, so they are swapped back to LVT down to the repair's
# margin, as in the top.
set vt_recover_margin $setup_margin

# Routing
set layer_adjustment 0.25
