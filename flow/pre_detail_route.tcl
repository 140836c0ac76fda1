# Detailed routing set-up

# Give the clock trunks their rule
# The detailed router draws the trunk rule's double spacing on M6 and M7. The
# global router only kept these nets on those layers (flow/clock_nets.tcl).
set ::clock_nets_rule 1
source [file join [file dirname [info script]] clock_nets.tcl]
