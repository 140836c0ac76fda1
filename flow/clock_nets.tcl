# Clock net layers and rule

# Restrict trunk nets to M6 and M7
# The global router applies the clock layer range only to clock nets that
# drive no register clock pin (GlobalRouter::isNonLeafClock), so leaf nets
# keep the signal range of M2 to M7.
set_routing_layers -clock M6-M7
set block [ord::get_db_block]

# Find the trunk nets
# Every net of the clock network is walked from the clock ports through
# buffers and clock gates. A net is a trunk net when none of its loads is a
# register clock pin, the same test the router makes. A net to the write
# clock of a fakeregfile_64x64 alone is therefore a trunk net.
proc clock_network_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [string match ICG* [[$inst getMaster] getName]])} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[clock_network_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc drives_clock_sink {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_register_clock]} {
            return 1
        }
    }
    return 0
}

# Create the trunk rule
# The rule doubles the spacing of the trunk wires on M6 and M7 and keeps their
# width at the minimum of 0.032 um. A double width cannot be drawn there,
# because the layers' width table (LEF58_WIDTHTABLE) lists 0.032 um and then
# 0.16 um, and rules M6.W.3 and M7.W.3 of the flow's KLayout deck forbid an
# even multiple of the minimum width. The next legal width, 0.16 um with its
# 0.072 um spacing, takes about four tracks a wire, and global routing does
# not converge with it. The lower layers keep their default width and spacing,
# because trunk nets use them only for the via stacks down to the buffer pins.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
        -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
        -spacing {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.064 M7 0.064}
}

# Mark the clock nets, and assign the rule to the trunk nets
# This file is sourced ahead of global routing (flow/pre_route.tcl) and again
# ahead of detailed routing (flow/pre_detail_route.tcl), which sets
# clock_nets_rule. Only the second assigns the rule, because the global router
# counts a net with the rule at about 80 tracks of a routing cell and does not
# converge.
set clock_nets_assign [expr {[info exists ::clock_nets_rule] && $::clock_nets_rule}]
set trunk_count 0
set leaf_count 0
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    foreach net [clock_network_nets [$port getNet]] {
        $net setSigType CLOCK
        if {[drives_clock_sink $net]} {
            incr leaf_count
        } else {
            if {$clock_nets_assign} {
                $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
            }
            incr trunk_count
        }
    }
}
puts "clock_nets: $trunk_count trunk nets on M6 and M7[expr {$clock_nets_assign ? { with the trunk rule} : {}}], $leaf_count leaf nets"
