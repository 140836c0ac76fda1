# Global routing set-up

# Give M6 its whole capacity
# Over the seven memories M1 to M4 are blocked, so M6 is the only horizontal
# layer there, and the platform's reduction of 0.25 left 6 of the 8.9
# tracks of a routing cell. In run flow-1 the west-to-east combine buses
# overflowed those cells (1,281 of 1,818 overflowing cells had a capacity
# of 6). M6 carries no cell pins, so it needs no reserve for pin access.
set_global_routing_layer_adjustment M6 0.0

# Give the clock trunks their rule and layers
source [file join [file dirname [info script]] clock_nets.tcl]
