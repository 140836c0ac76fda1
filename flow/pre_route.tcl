# Global routing set-up

# Set the routing capacity per layer
# M2 to M4 carry the cell pins and the memories' pin escape. Their capacity is
# cut so that the global route shows the congestion that the detailed route
# meets in the combine region, which the platform's 0.25 on every layer hides.
# M6 gets its whole capacity, because it is the only horizontal layer over the
# memories and carries no cell pins.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5 0.3
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25

# Give the clock trunks their rule and layers
source [file join [file dirname [info script]] clock_nets.tcl]
