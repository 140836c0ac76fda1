# Routing stage settings

# M6 capacity, and the clock trunks' layers
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_route.tcl

# The clock trunks' rule
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_detail_route.tcl

# Detailed routing
# The router stops after 30 iterations, so that a pass that does not
# converge still ends in a database, with the violations left listed in
# its report.
export DETAILED_ROUTE_END_ITERATION = 30
