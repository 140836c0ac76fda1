# Threshold-voltage swap on the routed database

# Stems of the databases read (with its SPEF) and written
set swap_in $::env(SWAP_IN)
set swap_out $::env(SWAP_OUT)
set setup_margin $::env(SWAP_SETUP_MARGIN)
set max_rounds 60
set paths_per_round 300
set cells_per_path 2

source $::env(SCRIPTS_DIR)/load.tcl
load_design $swap_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set report_file $::env(REPORTS_DIR)/$swap_out.rpt
set report [open $report_file w]
proc note {line} {
    global report
    puts $line
    puts $report $line
    flush $report
}

# Read the routed wires of both corners
# The SPEF is read again after each round, because a swap drops the parasitics
# of the cell's nets from the timing. It stays valid, since no wire changes.
set spef $::env(RESULTS_DIR)/$swap_in.spef
proc read_routed_wires {} {
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}
read_routed_wires

# Report slack at each corner
proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        note [format "swap: %-16s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
            $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

# Count the SLVT share
proc slvt_share {} {
    set all 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr all
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr fast
        }
    }
    return [format "%d of %d instances SLVT (%.2f%%)" $fast $all [expr {100.0 * $fast / $all}]]
}

report_slack "before"
note "swap: [slvt_share] before"

# Find the cells that may be swapped
# Gates on a clock net (clock gates, tree buffers) keep their threshold, so
# that no clock arrival changes. A flip-flop is swapped only where its path
# has no other LVT cell left. A dont-use pattern of the flow bars a swap
# only where it matches the twin and not the cell itself, since the scan
# flip-flops and delay cells are dont-use for insertion, not for a swap.
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc twin_of {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin] && ![string match $pattern $name]} {
            return ""
        }
    }
    if {[$::db findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Swap the slowest LVT cell of each failing path
# The LVT and SLVT views of a cell differ only in their implant layers, so a
# swap changes no pin, footprint or wire and nothing is routed again. A repair
# that adds or resizes cells would be undone by the route that must follow it.
# Each round takes the worst path to each failing endpoint and swaps its two
# LVT cells with the largest delays. A swap that leaves the hold slack at the
# cell negative and lower than before is undone, and the cell is kept. Both
# modes are timed together.
array set kept {}
set swapped {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
        -group_path_count $paths_per_round -endpoint_path_count 1]
    if {![llength $paths]} break
    set chosen {}
    foreach path $paths {
        set candidates {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst_name [get_full_name [$pin instance]]
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && ![info exists kept($inst_name)] && ![dict exists $chosen $inst_name] &&
                        ![on_clock_net $inst] && [twin_of $inst] ne ""} {
                    lappend candidates [list [expr {$arrival - $previous}] $inst_name $pin]
                }
            }
            set previous $arrival
        }
        foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$cells_per_path - 1}]] {
            dict set chosen [lindex $candidate 1] [lindex $candidate 2]
        }
        set start [get_property [lindex [get_property $path points] 0] pin]
        set start_name [get_full_name [$start instance]]
        set inst [$block findInst $start_name]
        if {![llength $candidates] && $inst ne "NULL" && [[$inst getMaster] isSequential] && ![drives_clock $inst] &&
                ![info exists kept($start_name)] && ![dict exists $chosen $start_name] && [twin_of $inst] ne ""} {
            dict set chosen $start_name $start
        }
    }
    if {![dict size $chosen]} break
    set hold_before {}
    dict for {name pin} $chosen {
        set inst [$block findInst $name]
        dict set hold_before $name [list [[$inst getMaster] getName] [get_full_name $pin] [get_property $pin slack_min]]
    }
    dict for {name pin} $chosen {
        set inst [$block findInst $name]
        $inst swapMaster [$db findMaster [twin_of $inst]]
    }
    read_routed_wires
    set undone 0
    dict for {name entry} $hold_before {
        lassign $entry master pin_name slack
        set inst [$block findInst $name]
        set hold_after [get_property [sta::find_pin $pin_name] slack_min]
        if {$hold_after < 0 && $hold_after < $slack} {
            $inst swapMaster [$db findMaster $master]
            set kept($name) 1
            incr undone
            continue
        }
        lappend swapped $name
    }
    if {$undone} {
        read_routed_wires
    }
    set scene [sta::find_scene slow]
    note [format "swap: round %2d, %3d failing paths, %3d cells swapped, %2d undone for hold, setup WNS %7.1f ps" \
        $round [llength $paths] [expr {[dict size $chosen] - $undone}] $undone \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
}

# Swap the drivers of the nets over the slew limit
# A swapped driver is only faster, so setup keeps its slack, and the hold
# guard is the one above. Pin names are read from the violator report.
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins [string map {\\ {}} $pin]
        }
    }
    return $pins
}
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_pins]
    set drivers {}
    foreach pin_name $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {[info exists kept($name)] || [dict exists $drivers $name]} continue
            if {[on_clock_net $inst] || [twin_of $inst] eq ""} continue
            set pin [sta::find_pin "$name/[[$driver getMTerm] getName]"]
            dict set drivers $name [list [[$inst getMaster] getName] [get_full_name $pin] [get_property $pin slack_min]]
        }
    }
    if {![dict size $drivers]} break
    dict for {name entry} $drivers {
        set inst [$block findInst $name]
        $inst swapMaster [$db findMaster [twin_of $inst]]
    }
    read_routed_wires
    set undone 0
    dict for {name entry} $drivers {
        lassign $entry master pin_name slack
        set hold_after [get_property [sta::find_pin $pin_name] slack_min]
        if {$hold_after < 0 && $hold_after < $slack} {
            [$block findInst $name] swapMaster [$db findMaster $master]
            set kept($name) 1
            incr undone
            continue
        }
        lappend swapped $name
    }
    if {$undone} {
        read_routed_wires
    }
    note [format "swap: slew round %d, %4d pins over the limit at SS, %3d drivers swapped, %2d undone for hold, %4d pins over after" \
        $round [llength $pins] [expr {[dict size $drivers] - $undone}] $undone [llength [slew_pins]]]
}

report_slack "after"
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_slack "after, func"
note "swap: [llength $swapped] cells swapped to SLVT, [array size kept] kept for hold"
note "swap: [slvt_share] after"

# Check that every swapped cell is SLVT
foreach name $swapped {
    set inst [$block findInst $name]
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        error "swap: $name is [[$inst getMaster] getName] after its swap"
    }
}

# List the worst paths left
unset_case_analysis [get_ports {test_mode scan_enable}]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

orfs_write_db $::env(RESULTS_DIR)/$swap_out.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
puts "swap: wrote $report_file"
