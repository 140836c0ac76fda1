# Detailed routing set-up

# Give the clock trunks their rule
# The detailed router draws the trunk rule's double spacing on M6 and M7;
# the global router only kept these nets on M6 and M7 (flow/clock_nets.tcl).
set ::clock_nets_rule 1
source [file join [file dirname [info script]] clock_nets.tcl]
