# Top settings

set top mre_top
set macro_masters {}
set block_views {}
foreach {block lef lib} $::env(FLOW_BLOCKS) {
  lappend block_views $lef $lib
}
set sdc_files $::env(FLOW_SDC)

# Floorplan
set macro_halo 1.08
set pin_layers {M4 M5}

# Layers and grid
set signal_layers M2-M7
set clock_layers M4-M7
source [file join [file dirname [info script]] grid.tcl]
set power_grid [list top_grid_complete {mre_slice M5 mre_walker M6}]

# Scan chains of the top's own flops
# Chains below these belong to the partitions and are stitched inside them.
set first_chain [expr {[package_value WALKER_CHAINS] + 4 * [package_value SLICE_CHAINS]}]
set scan_plan [list clk_core {} clk_fabric {}]
for {set chain 0} {$chain < [package_value TOP_CORE_CHAINS]} {incr chain} {
  dict lappend scan_plan clk_core [expr {$first_chain + $chain}]
}
for {set chain 0} {$chain < [package_value TOP_FABRIC_CHAINS]} {incr chain} {
  dict lappend scan_plan clk_fabric [expr {$first_chain + [package_value TOP_CORE_CHAINS] + $chain}]
}

# Placement
set place_density 0.55

# Fast layers for the partitions' scan nets
# These nets run between the west edge and the partitions, over 450 um to
# slice 3, and the repair buffered them for the average wire every 44 um,
# which left slice 3's scan outputs 4.2 ps short at 1.0 GHz. M6 and M7 have
# about a third of that resistance and are free over the slices.
set fast_layer_ports {}
for {set chain 0} {$chain < $first_chain} {incr chain} {
  lappend fast_layer_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set fast_layers M6-M7

# Spares
set spare_pitch 80
set spare_reach 90
set spare_node_patterns {}
set spare_node_groups 0
set key_paths {}

# Clock tree and repair
set repair_corners {slow fast}
set tree_clocks {clk_core clk_fabric}
set setup_margin 20
set hold_margin 5
# The estimates put the top's registers up to 48 ps after the partitions'
# flip-flops at the fast corner, against about 25 ps once the trunks are
# extracted, so hold waits for the extracted wires.
set hold_on_estimates 0
# The repair pads only the ends under the margin. Padding ends that already
# meet it took 2,604 buffers on the routed layout of release 1.1, where 338
# bring every end to the margin (Doc: Clocking, Hold margins).
set hold_padding margin_only
# Repair on the global routes reads the top up to about 75 ps worse than the
# extracted wires, and leaves SLVT cells with hundreds of ps of setup slack
# once routed; those are swapped back to LVT down to the repair's margin.
set vt_recover_margin $setup_margin
# The round on the extracted wires repairs setup to 15 ps. At zero it left
# the slices' scan outputs at +0.2 ps at 1.0 GHz; at 15 ps the worst end is
# +5.6 ps, as far as the repair reaches on those long port wires.
set routed_setup_margin 15

# Routing
set layer_adjustment 0.25
