# Tree builder options

# Bound the skew of the tree
# The router's tree builder spends skew on data paths unless a limit bounds
# it, so the stage's skew target becomes its limit.
lappend tree_options -max_skew $tree_skew

# Build the latency set on register clock pins as skew
# A trial structure of the top asks some registers for an earlier clock by
# set_clock_latency; laypnr builds that into the tree only when asked.
if {[info exists tree_latency_as_skew] && $tree_latency_as_skew} {
  lappend tree_options -latency_as_skew
}
