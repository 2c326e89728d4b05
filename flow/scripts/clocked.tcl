# Constraints behind the clock tree

# Read the constraints again with propagated clocks
# The load reads them before the stage knows of the tree, which leaves the clocks ideal.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
