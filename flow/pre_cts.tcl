# Clock tree preparation

# Estimate trunk wires on M6 and M7
# Trunk nets are routed on M6 and M7 at their minimum width of 0.032 um
# (clock_nets.tcl), so the estimate takes the mean resistance of the two
# layers in the platform's setRC.tcl (11.9 and 12.5 ohm/um). The earlier
# estimate of half that, for a 0.16 um rule, built a tree whose routed
# latency spread from 420 to 745 ps at SS in run flow-2, against 395 to
# 516 ps estimated. The platform's clock estimate of 51 ohm/um would build
# a tree for wires four times as resistive.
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
