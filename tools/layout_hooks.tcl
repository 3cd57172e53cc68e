# CLOCK TREE
# The tree builder spends skew on data paths unless a limit bounds it.
set tree_options [list -max_skew $cts_max_skew]
