# Routing stage settings

# M6 capacity, and the clock trunks' layers
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_route.tcl

# No repair at global routing
# In run flow-2 the global-route repair spent 23 minutes in repair_design
# (3,829 buffers on 1,334 slew misses) and its legalization then failed
# (DPL-0036) where the fence rows under the memories are full. Slew and
# timing are repaired in the ECO stage on extracted wires (flow/eco.tcl),
# whose legalization may move new cells further.
export SKIP_INCREMENTAL_REPAIR = 1

# The clock trunks' rule
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_detail_route.tcl

# Detailed routing
# The router stops after 12 iterations, as the ECO rounds do, so that a
# pass that does not converge still ends in a database with its violations
# listed. The ECO round routes every wire again, so this route serves only
# its extraction. On run flow-15 the route had 13 violations after
# iteration 10, and its last 14 of 30 iterations took 75 minutes and
# changed nothing.
export DETAILED_ROUTE_END_ITERATION = 12
