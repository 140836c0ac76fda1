# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_noeco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Read the routed wires of both corners
# flow/eco_extract.tcl extracted them in a session of its own, because
# extraction drops the router's patch wires from the database in memory.
# The final report of the flow reads one SPEF for every corner, which left
# the fast corner's hold a few ps off, so each corner reads it here.
# The placement estimate comes first and the SPEF replaces it on every
# routed net, so that the repairs see the extracted wires and estimate only
# the nets that they change. read_spef alone sets no estimate source, and the
# resizer then gives new and changed nets no wire at all (EST-0027).
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_route_noeco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Report slack and slew
proc report_slack {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set slew_misses [regexp -all {VIOLATED} [sta::redirect_string_end]]
    puts [format "eco: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew misses at SS" \
        $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $slew_misses]
    return [list $setup $hold]
}
lassign [report_slack "before repair"] setup hold

set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
# Keep the routed database as it is when nothing is repaired
proc eco_keep {reason} {
    puts "eco: $reason, the routed database is kept"
    file copy -force $::env(RESULTS_DIR)/5_route_noeco.odb $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
    exit
}
if {$setup >= 0 && $hold >= $hold_margin} {
    eco_keep "nothing to repair"
}

# Record each instance's place and each net's pins
set block [ord::get_db_block]
array set place_before {}
foreach inst [$block getInsts] {
    set place_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set pins_before([$net getName]) [net_pins $net]
}

# Repair slew, setup and hold on the extracted wires
# Global routing runs without repair (flow/route.mk), so the slew and
# capacitance misses of the routed wires are repaired here first. ECO_STEPS
# (flow/flow.mk) names the repairs: design, setup and hold.
set eco_steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : {design setup hold}}]
foreach step $eco_steps {
    if {$step ni {design setup hold}} {
        error "eco: unknown step $step in ECO_STEPS"
    }
}
puts "eco: repairs [expr {[llength $eco_steps] ? $eco_steps : {none}}]"
if {![llength $eco_steps]} {
    eco_keep "no repair named"
}
remove_fillers
global_route -start_incremental
if {"design" in $eco_steps} {
    repair_design_helper
    report_slack "after repair_design"
}
# Setup repair removes no buffer. Removing one merges two routed nets, and
# the incremental global router then stops with GRT-0703, because the merged
# guides do not reach the removed buffer's pin.
if {"setup" in $eco_steps} {
    repair_timing_helper -setup -skip_buffer_removal
    report_slack "after setup repair"
}
if {"hold" in $eco_steps} {
    repair_timing_helper -hold
    report_slack "after hold repair"
}

# Legalize the new and resized cells
# Every other cell is locked, so that legalization moves no routed cell.
# Where the fence rows under the memories are full, the new cells may move
# up to 108 um across and 108 um up, and only if that fails the routed
# cells may move too. The displacement is in microns.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
        $place_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] routed cells locked for legalization"
if {[catch {log_cmd detailed_placement} message]} {
    puts "eco: legalization failed with the default displacement ($message), so new cells may move further"
    if {[catch {log_cmd detailed_placement -max_displacement {108 108}} message]} {
        puts "eco: legalization failed with the routed cells locked ($message), so they may move"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set locked {}
        log_cmd detailed_placement -max_displacement {108 108}
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Remove the wires of every net whose pins changed or moved
set moved {}
array set changes {new 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists place_before($name)]} {
        incr changes(new)
    } elseif {[lindex $place_before($name) 1] ne [[$inst getMaster] getName]} {
        incr changes(resized)
    } elseif {[lindex $place_before($name) 0] ne [$inst getLocation]} {
        incr changes(moved)
    } else {
        continue
    }
    lappend moved $inst
}
set touched {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set rewired 0
dict for {name net} $touched {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rewired
}
puts "eco: $changes(new) instances new, $changes(resized) resized, $changes(moved) moved, $rewired nets to route again"

# Route the touched nets
log_cmd global_route -end_incremental

# Stop before the detailed route when asked
# ECO_SKIP_DETAILED_ROUTE=1 is for trying the repairs on a database whose
# detailed route is unfinished. The slack then reads the SPEF on untouched
# nets and placement estimates on touched ones, and the repaired database
# is written as 5_4_eco_grt.odb, never as 5_route.odb.
if {[env_var_equals ECO_SKIP_DETAILED_ROUTE 1]} {
    set estimated 0
    dict for {name net} $touched {
        set sta_net [sta::find_net $name]
        if {$sta_net ne "NULL" && $sta_net ne ""} {
            est::estimate_parasitic_net $sta_net
            incr estimated
        }
    }
    puts "eco: $estimated touched nets estimated again"
    report_slack "after legalization and global route"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
    exit
}

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Report the slack after repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "after repair"
