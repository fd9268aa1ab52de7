# PORT BUDGETS AGAINST THE BUILT TREE
# The SDC is read again, so that global route repairs against the budgets set
# at the mean clock arrival and against the current flow SDC.
set ::clock_tree_built 1
source $::env(DET_TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
