# Scan chain order by clock arrival

# Reorder the chains on the built tree
# The chains are stitched by location after global placement, before the tree
# exists, so consecutive flip-flops of a chain can sit on branches that the
# built tree clocks up to 100 ps apart. A shift path whose capture clock comes
# later than its launch clock needs hold buffers, and such paths would take
# most of the block's hold buffers.
set order_block [ord::get_db_block]
set order_window 30.0

proc order_is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Find the chain pin that a net reaches through buffers
# Returns a list of kind and iterm: flop (SI), lockup (D), gate (A) or
# output_gate (A of the scan_out gate), with the buffers passed on the way.
proc order_next {net} {
    set frontier [list $net]
    set passed {}
    set found {}
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
        set next {}
        foreach n $frontier {
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                set pin [[$iterm getMTerm] getName]
                if {[order_is_flop $inst] && $pin eq "SI"} {
                    lappend found [list flop $iterm]
                } elseif {[string match scan_lockup_* $name] && $pin eq "D"} {
                    lappend found [list lockup $iterm]
                } elseif {[string match scan_gate_* $name] && $pin eq "A"} {
                    lappend found [list gate $iterm]
                } elseif {[string match scan_out_gate_* $name] && $pin eq "A"} {
                    lappend found [list output_gate $iterm]
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clk* $name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                            lappend passed $inst
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        error "scan_order: net [$net getName] reaches [llength $found] chain pins"
    }
    return [list {*}[lindex $found 0] $passed]
}

proc order_output_net {inst} {
    foreach name {QN Q Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Read the element lines of the stitch's description
set order_file $::env(RESULTS_DIR)/scan_chains.json
set stream [open $order_file r]
set order_lines [split [read $stream] "\n"]
close $stream
array unset order_element
array unset order_key
foreach line $order_lines {
    if {[regexp {"name": "([^"]*)".*"key_derived": (true|false)} $line -> name key]} {
        set order_element($name) [string trimright $line ","]
        set order_key($name) [expr {$key eq "true"}]
    }
}

# Trace every chain from its scan_in port
set order_chains {}
set order_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$order_block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        lassign [order_next $net] kind iterm passed
        lappend order_buffers {*}$passed
        set inst [$iterm getInst]
        lappend elements [list $kind $inst $iterm]
        if {$kind eq "output_gate"} break
        set net [order_output_net $inst]
        if {$net eq "NULL"} {
            error "scan_order: [$inst getName] drives no net"
        }
    }
    lappend order_chains $elements
}

# Order each run and connect it again
# A run is a stretch of flip-flops with the same key flag and no latch or gate
# between them. The cfg_clk part, its lockup latch, the key-derived segment
# and its AND gate therefore keep their places, every chain keeps its
# flip-flops and length, and its last flip-flop still feeds the AND gate on
# scan_enable in front of scan_out.
set order_moved 0
set order_runs 0
set order_description {}
set chain 0
foreach elements $order_chains {
    set new_elements {}
    set index 0
    set count [llength $elements]
    while {$index < $count} {
        lassign [lindex $elements $index] kind inst iterm
        if {$kind ne "flop"} {
            lappend new_elements [list $kind $inst]
            incr index
            continue
        }
        # Gather the run
        set name [string map {"\\" ""} [$inst getName]]
        set key $order_key($name)
        set run {}
        while {$index < $count} {
            lassign [lindex $elements $index] kind inst iterm
            if {$kind ne "flop" || $order_key([string map {"\\" ""} [$inst getName]]) != $key} break
            lappend run [list $inst $iterm]
            incr index
        }
        set entry_net [[lindex $run 0 1] getNet]
        set exit_iterm [lindex $elements $index 2]

        # Leaf groups in windows of clock arrival, latest first
        # Flip-flops on one leaf net share the whole clock path, so a hop
        # between them sees no skew and no clock derate. Each leaf group keeps
        # together, ordered along x. The groups go into windows of 30 ps of
        # mean arrival at SS, latest first, and each window is swept along x,
        # west to east and back by turns. A hop within a window can then see a
        # capture clock up to 30 ps later, and a hop from one window to the
        # next sees an earlier one.
        array unset group_members
        array unset group_arrival
        foreach item $run {
            set flop [lindex $item 0]
            set leaf [[[$flop findITerm CLK] getNet] getName]
            set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
            lassign [$flop getLocation] x y
            lappend group_members($leaf) [list $flop $x]
            lappend group_arrival($leaf) $arrival
        }
        set groups {}
        foreach leaf [array names group_members] {
            set arrivals $group_arrival($leaf)
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set xs [lmap item $group_members($leaf) {lindex $item 1}]
            set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            lappend groups [list $leaf [expr {int(floor($mean / $order_window))}] $centre]
        }
        set ordered {}
        set direction 0
        foreach window [lsort -integer -decreasing -unique [lmap item $groups {lindex $item 1}]] {
            set members [lsort -real -index 2 [lsearch -all -inline -exact -index 1 $groups $window]]
            if {$direction} {
                set members [lreverse $members]
            }
            foreach group $members {
                set flops [lsort -integer -index 1 $group_members([lindex $group 0])]
                if {$direction} {
                    set flops [lreverse $flops]
                }
                lappend ordered {*}[lmap item $flops {lindex $item 0}]
            }
            set direction [expr {1 - $direction}]
        }

        # Connect the run in its new order
        set previous $entry_net
        foreach flop $ordered old $run {
            if {$flop ne [lindex $old 0]} {
                incr order_moved
            }
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [order_output_net $flop]
            lappend new_elements [list flop $flop]
        }
        $exit_iterm disconnect
        $exit_iterm connect $previous
        incr order_runs
    }
    lappend order_description [list $chain $new_elements]
    incr chain
}

# Remove the buffers that the old order left without loads
proc order_has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set order_removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $order_buffers] {
        set output [order_output_net $inst]
        if {$output eq "NULL" || ![order_has_loads $output]} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr order_removed
            set changed 1
        } else {
            lappend kept $inst
        }
    }
    set order_buffers $kept
}

# Write the description again in the new order
set chain_texts {}
foreach entry $order_description {
    lassign $entry chain elements
    set flops 0
    set element_texts {}
    foreach element $elements {
        lassign $element kind inst
        set name [string map {"\\" ""} [$inst getName]]
        if {![info exists order_element($name)]} {
            error "scan_order: $name is not in $order_file"
        }
        lappend element_texts $order_element($name)
        if {$kind eq "flop"} {
            incr flops
        }
    }
    lappend chain_texts [format {    {"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "inverted": %s,
      "elements": [
%s
      ]}} $chain $chain $chain $flops [expr {$flops % 2 ? "true" : "false"}] [join $element_texts ",\n"]]
}
set stream [open $order_file w]
puts $stream [format {{"design": "%s", "chains": [
%s
]}} [$order_block getName] [join $chain_texts ",\n"]]
close $stream
puts "scan_order: $order_runs runs ordered by clock arrival in $order_window ps windows, $order_moved flip-flops moved, $order_removed chain buffers removed"
