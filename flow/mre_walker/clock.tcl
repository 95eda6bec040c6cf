# Walker clock tree

# Size the tree for M5 wires
set_wire_rc -clock -layer M5

# Build the register tree
# The memories join it afterwards through leaf buffers of their own.
set memory_clocks [detach_macro_clocks $macro_masters]
set tree_skew 20
set tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L {*}$tree_options
attach_macro_clocks $memory_clocks BUFx8_ASAP7_75t_L
