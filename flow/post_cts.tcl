# Timing repair after the clock tree

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival, which the
# SDC measures when clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
