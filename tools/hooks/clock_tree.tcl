# Tree builder options

# Bound the skew of the tree
# The router's tree builder spends skew on data paths unless a limit bounds
# it, so the stage's skew target becomes its limit.
lappend tree_options -max_skew $tree_skew
