# Top clock trees

# Size the trees for M5 wires
set_wire_rc -clock -layer M5

# Build both trees
# The partitions' clock pins are sinks whose timing views carry their own
# insertion delay, so the builder delays the top's registers to match it.
set tree_skew 20
set tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L {*}$tree_options
