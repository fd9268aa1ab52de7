# PORT BUDGETS AGAINST THE BUILT TREE
# The SDC is read again, so that global route repairs against budgets set at the mean clock arrival.
# Placement wires are estimated first, so that the reference register is picked with them.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(MIMO_DETECTOR_FLOW_SDC)
set_propagated_clock [all_clocks]
