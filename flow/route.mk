# Routing stage settings

# M6 capacity, and the clock trunks' layers
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_route.tcl

# No repair at global routing
# Slew and timing are repaired in the ECO stage on extracted wires
# (flow/eco.tcl), whose legalization may move new cells further. Repair at
# global routing spends a long time on the slew misses of the estimated wires,
# and its legalization fails where the fence rows under the memories are full
# (DPL-0036).
export SKIP_INCREMENTAL_REPAIR = 1

# The clock trunks' rule
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_detail_route.tcl

# Detailed routing
# The router stops after 5 iterations. The ECO stage removes every wire and
# routes the block again, so this route serves only the extraction that the
# ECO repairs on. The first five iterations take the violations from about
# 30,000 to under a hundred, and the later ones move a few markers at 10 to
# 20 minutes each.
export DETAILED_ROUTE_END_ITERATION = 5
