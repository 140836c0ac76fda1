# Clock tree preparation

# Estimate trunk wires on M6 and M7
# Trunk nets are routed on M6 and M7 at their minimum width of 0.032 um
# (clock_nets.tcl), so the estimate takes the mean resistance of the two
# layers in the platform's setRC.tcl (11.9 and 12.5 ohm/um). The platform's
# clock estimate of 51 ohm/um would build a tree for wires four times as
# resistive.
set_wire_rc -clock -resistance 12.2e-3 -capacitance 0.16

# Detach the memory clock pins
# The tree builder puts macros and clock gates on one macro tree and balances
# it coarsely against the register tree. The memories are detached here and
# hung on the register tree by post_cts.tcl.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
        if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} {
            continue
        }
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: detached [llength $::memory_clock_pins] memory clock pins"

# Hang the gated registers on their root clock
# The tree builder gives each clock gate a tree of its own below the root net,
# which clocks the gated sinks up to about 230 ps later than the free ones.
# Every register behind a gate is therefore moved onto the clock port's net,
# so that one tree reaches every register at the same depth, and post_cts.tcl
# puts a copy of the gate in front of its registers in each leaf cluster. The
# gates are taken off the clock until then.
set block [ord::get_db_block]
set ::gate_parent [dict create]
set ::gate_root [dict create]
set ::gate_of_sink [dict create]
set gate_insts {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_insts $inst
    }
}
foreach inst $gate_insts {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict set ::gate_parent [$inst getName] [[$driver getInst] getName]
    } else {
        dict set ::gate_parent [$inst getName] ""
    }
}
foreach inst $gate_insts {
    set root [$inst getName]
    while {[dict get $::gate_parent $root] ne ""} {
        set root [dict get $::gate_parent $root]
    }
    dict set ::gate_root [$inst getName] [[[[$block findInst $root] findITerm CLK] getNet] getName]
}

set moved_sinks {}
foreach inst $gate_insts {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[string match ICG* [[$sink getMaster] getName]]} {
            continue
        }
        set lib_pin [get_lib_pins -quiet */[[$sink getMaster] getName]/[[$iterm getMTerm] getName]]
        if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_register_clock]} {
            error "pre_cts: [$sink getName]/[[$iterm getMTerm] getName] behind [$inst getName] is no register clock pin"
        }
        dict set ::gate_of_sink [$sink getName] [$inst getName]
        lappend moved_sinks [list $iterm [dict get $::gate_root [$inst getName]]]
    }
}
foreach entry $moved_sinks {
    lassign $entry iterm root_name
    $iterm disconnect
    $iterm connect [$block findNet $root_name]
}
set ::gate_net [dict create]
foreach inst $gate_insts {
    dict set ::gate_net [$inst getName] [[[$inst findITerm GCLK] getNet] getName]
    [$inst findITerm CLK] disconnect
    [$inst findITerm GCLK] disconnect
}
puts "pre_cts: moved [llength $moved_sinks] registers from [llength $gate_insts] clock gates onto their root clocks"

# Size up the clock gates
# ICGx1_ASAP7_75t_L reaches the 45 ps clock slew limit at SS with about 3.5 fF
# on GCLK, less than one tree buffer and its wire. ICGx5_ASAP7_75t_L reaches
# it at about 17 fF. The swap is made here because DONT_USE_CELLS keeps the
# resizer away from every ICG cell.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "pre_cts: sized up $gate_count clock gates"
