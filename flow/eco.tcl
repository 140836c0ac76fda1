# Timing ECO round on the routed database

# Stems of the round's databases and log
proc eco_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set eco_in [eco_env ECO_IN 5_route_noeco]
set eco_out [eco_env ECO_OUT 5_route]
set eco_log [eco_env ECO_LOG 5_4_eco]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/$eco_log.rpt
set report [open $report_file w]

# Take out the fillers
# This comes before the parasitics are read. A database that the ECO wrote has
# its fillers joined to the supply nets, and removing them afterwards leaves
# those nets' parasitics marked invalid, so that repair_design stops with
# EST-0104 (inconsistent parasitics state).
remove_fillers

# Read the routed wires of both corners
# flow/eco_extract.tcl extracted them in a session of its own, because
# extraction drops the router's patch wires from the database in memory.
# The placement estimate comes first and the SPEF replaces it on every
# routed net, so that the repairs see the extracted wires and estimate only
# the nets that they change. read_spef alone sets no estimate source, and the
# resizer then gives new and changed nets no wire at all (EST-0027).
# Note that the flow's SDC carries the aged late derate (1.10) at both
# corners, because this OpenROAD keeps one SDC mode a session. Hold at FF is
# therefore repaired about 12 ps more pessimistically than sign-off reads it.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$eco_in.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Report slack, slew and capacitance at each corner
proc count_violators {check scene} {
    sta::redirect_string_begin
    report_check_types $check -violators -scenes $scene
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
proc report_slack {label} {
    global report
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "eco: %-22s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %5d slew and %3d capacitance misses" \
            $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] \
            [count_violators -max_slew $corner] [count_violators -max_capacitance $corner]]
        puts $line
        puts $report $line
    }
    flush $report
    return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
lassign [report_slack "before repair"] setup hold

# Keep the routed database as it is when nothing is repaired
proc eco_keep {reason} {
    global report
    puts "eco: $reason, the routed database is kept"
    puts $report "eco: $reason, the routed database is kept"
    close $report
    file copy -force $::env(RESULTS_DIR)/$eco_in.odb $::env(RESULTS_DIR)/$eco_out.odb
    file copy -force $::env(RESULTS_DIR)/$eco_in.spef $::env(RESULTS_DIR)/$eco_out.spef
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
    exit
}
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
if {$setup >= 0 && $hold >= $hold_margin} {
    eco_keep "nothing to repair"
}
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

# Record each instance's place and each net's pins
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

# Hold the clock nets as routed
# The repairs must not touch a clock net, so that the trunk wires and their
# rule stay as the detailed router drew them.
set clock_nets {}
set trunk_rules {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    $net setDoNotTouch 1
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set trunk_rules [$net getName] $rule
    }
}
puts "eco: [llength $clock_nets] clock nets held, [dict size $trunk_rules] of them with the trunk rule"

# Choose how the repaired design is routed
# ECO_ROUTE=full (the default) routes the whole block again. Every signal
# wire is removed, the global router routes every net from scratch with the
# route stage's capacities, and the detailed router routes the signal nets
# from those guides as the route stage did; the clock nets keep their wires. An incremental route of the touched nets, or a detailed
# route of every net on guides from an incremental global route without a
# capacity limit, leaves thousands of violations.
# ECO_ROUTE=incremental routes only the nets that the repairs touched, in both
# routers. ECO_ROUTE=guides routes the touched nets' guides again in an
# incremental global route and keeps every other net's guides, then removes
# every wire and routes the block in detail from those guides. It serves a
# second round on a block that a full round has routed, where the guides are
# the fresh global route's and the detailed router redraws each untouched net
# within its old guide. There it routes clean where an incremental route of
# the touched nets does not.
set eco_route [eco_env ECO_ROUTE full]
if {$eco_route ni {full incremental guides}} {
    error "eco: unknown ECO_ROUTE $eco_route (full, incremental or guides)"
}
puts "eco: route after the repairs: $eco_route"

# Take the trunk rule off for the global route
# The global router does not converge with the rule on (flow/clock_nets.tcl).
# The rule goes back on before the detailed route.
dict for {name rule} $trunk_rules {
    [$block findNet $name] setNonDefaultRule NULL
}

# Route the changed nets without a capacity limit
# The global router loads every kept net's route from the database's guides.
# With the capacity limit it routes the changed nets around the routing cells
# that the kept nets fill, and single new buffers then drive long detours that
# cost setup and slew. Without the limit the changed nets take their shortest
# paths, at the cost of a few spacing violations over the memories' supply
# stacks. An incremental route with the limit also finds no way out of the
# overflow that an unfinished detailed route leaves, and does not end.
if {$eco_route in {incremental guides}} {
    global_route -start_incremental -infinite_cap
}

# Repairs and legalization, in two passes
# The first pass repairs on the extracted wires. Legalization then moves the
# new cells where the rows are full, and on flow-22 it moved 319 of 3,483
# repaired cells more than 10 um, so that their wires came out longer than
# the repairs had timed them (a hold buffer's input read 199 ps of slew at
# sign-off). The second pass repairs again on the legal placement, with every
# cell that the first pass left locked, so that only its own new and resized
# cells move in the second legalization.
set dbu [$block getDbUnitsPerMicron]
set delay_cells 0
for {set pass 1} {$pass <= 2} {incr pass} {

# Record the placement that this pass's legalization keeps
array unset place_pass
array set place_pass {}
foreach inst [$block getInsts] {
    set place_pass([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and capacitance
# Global routing runs without repair (flow/route.mk), so the slew and
# capacitance misses of the routed wires are repaired here first. The slew
# target is 15% below the limit, because routing again raises a pin's slew by
# up to about 10%.
if {"design" in $eco_steps} {
    set ::env(SLEW_MARGIN) 15
    repair_design_helper
    unset ::env(SLEW_MARGIN)
    report_slack "pass $pass, after repair_design"
}

# Repair setup in functional mode
# Setup is repaired as sign-off reads it, with test_mode and scan_enable held
# low. The repair removes no buffer. Removing one merges two routed nets, and
# the incremental global router then stops with GRT-0703, because the merged
# guides do not reach the removed buffer's pin.
# The margin allows for the detailed route that follows, which renews the
# wires of every signal net. A full round repairs to 15 ps: on flow-22 the
# repair reached +1.8 ps at a 5 ps margin and the route then cost 130 ps at
# SS, of which the clock wires, now kept (see below), took about 20 ps on the
# worst path. A route from the kept guides costs about 16 ps, so that round
# repairs to 25 ps. Hold repair follows with the pins free again, so that it
# also sees the shift paths.
if {"setup" in $eco_steps} {
    set_case_analysis 0 [get_ports {test_mode scan_enable}]
    set ::env(SETUP_SLACK_MARGIN) [expr {$eco_route eq "full" ? 15 : 25}]
    repair_timing_helper -setup -skip_buffer_removal
    report_slack "pass $pass, after setup repair, func"
    unset_case_analysis [get_ports {test_mode scan_enable}]
}

if {"hold" in $eco_steps} {
    repair_timing_helper -hold
    report_slack "pass $pass, after hold repair"
}

# Add delay cells where hold repair gave up
# repair_timing -hold leaves some endpoints below the margin (RSZ-0064), so
# a delay cell goes in front of each such load pin where the pin's setup
# slack can take about three times the delay that is still missing.
# HB1xp67_ASAP7_75t_L is a dont-use cell of the flow, and insert_buffer
# places it all the same.
if {"hold" in $eco_steps} {
    for {set round 1} {$round <= 3} {incr round} {
        set added 0
        set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set pin [get_property $path endpoint]
            set missing [expr {$::env(HOLD_SLACK_MARGIN) - [get_property $path slack]}]
            if {[get_property $pin slack_max] < 3 * $missing + 10} continue
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL"} continue
            lassign [[$iterm getInst] getLocation] x y
            incr delay_cells
            if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells} message]} {
                puts "eco: no delay cell at [get_full_name $pin] ($message)"
                continue
            }
            incr added
        }
        puts "eco: pass $pass, delay cell round $round, $added delay cells at [llength $paths] endpoints below the hold margin"
        if {!$added} break
    }
    report_slack "pass $pass, after delay cells"
}

# Legalize the new and resized cells
# Every cell that this pass found in place is locked, so that legalization
# moves no routed cell and, in the second pass, none that the first pass
# legalized. Where the fence rows under the memories are full, the new cells
# may move up to 108 um across and 108 um up, and only if that fails the
# locked cells may move too. The displacement is in microns.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_pass($name)] && [$inst getPlacementStatus] eq "PLACED" &&
        $place_pass($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: pass $pass, [llength $locked] cells locked for legalization"
array unset place_repaired
array set place_repaired {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        set place_repaired([$inst getName]) [$inst getLocation]
    }
}
if {[catch {log_cmd detailed_placement} message]} {
    puts "eco: legalization failed with the default displacement ($message), so new cells may move further"
    if {[catch {log_cmd detailed_placement -max_displacement {108 108}} message]} {
        puts "eco: legalization failed with the locked cells held ($message), so they may move"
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

# Report how far legalization moved this pass's repaired cells
# A new cell that legalization moves far from where the repair put it drives
# a longer wire than the repair timed.
set displaced {0 0 0}
set displacement_max 0.0
foreach {name location} [array get place_repaired] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu)}]
    set displacement_max [expr {max($displacement_max, $distance)}]
    foreach limit {2 10 50} index {0 1 2} {
        if {$distance > $limit} {
            lset displaced $index [expr {[lindex $displaced $index] + 1}]
        }
    }
}
set line [format "eco: pass %d, legalization moved %d of %d repaired cells over 2 um, %d over 10 um, %d over 50 um, at most %.1f um" \
    $pass [lindex $displaced 0] [array size place_repaired] [lindex $displaced 1] [lindex $displaced 2] $displacement_max]
puts $line
puts $report $line

# Estimate again the nets of the cells that legalization moved
# Moving a cell does not mark its nets' parasitics stale, so the timing
# would still read the places where the repairs put the cells. These nets
# are all made or changed by the repairs and carry the placement estimate;
# every other net keeps its extracted wires.
set moved_nets {}
foreach {name location} [array get place_repaired] {
    set inst [$block findInst $name]
    if {[$inst getLocation] eq $location} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set moved_nets [$net getName] $net
        }
    }
}
dict for {name net} $moved_nets {
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1 || [sta::sta_to_db_net $sta_net] ne $net} {
        error "eco: no timing net for $name, whose cell legalization moved"
    }
    est::estimate_parasitic_net $sta_net
}
sta::delays_invalid
set line "eco: pass $pass, [dict size $moved_nets] nets of moved cells estimated again"
puts $line
puts $report $line
report_slack "pass $pass, after legalization"
}

foreach net $clock_nets {
    $net setDoNotTouch 0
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
set clock_rewired 0
dict for {name net} $touched {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_rewired
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rewired
}
set line "eco: $changes(new) instances new ($delay_cells delay cells), $changes(resized) resized, $changes(moved) moved, $rewired nets to route again, $clock_rewired of them clock nets"
puts $line
puts $report $line

# Clock nets whose wires the full route keeps
# Every clock net with a wire, except those that a violation of the input's
# detailed route names (5_route_drc.rpt for the routed database, the round's
# own report after an ECO round). A missing report stops the round.
proc eco_held_clock_nets {} {
    global block eco_in
    set drc_in [file join $::env(REPORTS_DIR) [expr {$eco_in eq "5_route_noeco" ? "5_route_drc.rpt" : "${eco_in}_drc.rpt"}]]
    if {![file exists $drc_in]} {
        error "eco: no detailed-route report $drc_in for the input $eco_in"
    }
    set channel [open $drc_in]
    set text [read $channel]
    close $channel
    set named {}
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {word name} [regexp -all -inline {net:(\S+)} $names] {
            dict set named [string map {\\ {}} $name] 1
        }
    }
    set held {}
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        if {[dict exists $named [string map {\\ {}} [$net getName]]]} {
            incr rerouted
            continue
        }
        dict set held [$net getName] $net
    }
    puts "eco: [dict size $held] clock nets held with their wires, $rerouted named by [dict size $named] nets in the violations of $drc_in"
    return $held
}

# Route the repaired design globally
if {$eco_route eq "full"} {
    # Every signal wire goes, and the global router routes every net as the
    # route stage did: with flow/pre_route.tcl's capacities and clock layers,
    # and without the trunk rule, which the detailed router gets back.
    # The clock nets keep their wires. The repairs were timed on the route
    # stage's clock wires, and routed again among the repaired cells those
    # wires came out slower: on flow-22 every register's clock arrived later
    # at SS, by 14 ps on average and by up to 47 ps, the write clock of
    # u_line_data2 by 41 ps, and hold at FF on its write data fell from
    # +10.0 ps in the repair to -17.3 ps after the route. A clock net that
    # the input's own route left in a violation is routed again.
    set held_clock [eco_held_clock_nets]
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[dict exists $held_clock [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
        $net clearGuides
    }
    set line "eco: full route, wires and guides of $cleared routed nets removed, [dict size $held_clock] clock nets keep their wires"
    puts $line
    puts $report $line
    source [file join [file dirname [info script]] pre_route.tcl]
    log_cmd pin_access
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
        -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
    # The global router routes the held clock nets too, so that their wires
    # count against the capacity. Their guides go again, and the detailed
    # router, which routes only nets with guides, leaves their wires as they
    # are.
    dict for {name net} $held_clock {
        $net clearGuides
    }
} else {
    log_cmd global_route -end_incremental -infinite_cap -allow_congestion -verbose
}
dict for {name rule} $trunk_rules {
    [$block findNet $name] setNonDefaultRule $rule
}
set unrouted 0
foreach net $clock_nets {
    if {$eco_route eq "incremental" && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set line "eco: trunk rule restored on [dict size $trunk_rules] nets, $unrouted of [llength $clock_nets] clock nets without wires"
puts $line
puts $report $line

# Keep the wires of every untouched net in an incremental route
# The routed database still holds the global route's guides of every net,
# and the detailed router routes each net that has guides from scratch, so
# the guides of nets whose wires stay are removed.
if {$eco_route eq "guides"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    set line "eco: route from the guides, wires of $cleared more nets removed, every guide kept"
    puts $line
    puts $report $line
}
if {$eco_route eq "incremental"} {
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        $net clearGuides
        incr kept
    }
    set line "eco: incremental route, guides removed from $kept routed nets, whose wires stay"
    puts $line
    puts $report $line
}

# Route the touched nets in detail
# A pin that the router finds no access to (DRT-1231) can sit on a net that
# was not touched. The wires of that pin's net are then removed too and the
# route is run again.
set drc_report $::env(REPORTS_DIR)/${eco_log}_drc.rpt
set route_end [expr {[info exists ::env(ECO_DETAILED_ROUTE_END_ITERATION)] && $::env(ECO_DETAILED_ROUTE_END_ITERATION) ne "" ?
    $::env(ECO_DETAILED_ROUTE_END_ITERATION) : $::env(DETAILED_ROUTE_END_ITERATION)}]
puts "eco: detailed route up to iteration $route_end"
for {set attempt 1} {1} {incr attempt} {
    if {![catch {log_cmd detailed_route -output_drc $drc_report \
            -droute_end_iter $route_end -verbose 1} message]} {
        break
    }
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
        error $message
    }
    # The pins are named only in the log, not in the error that the router returns
    set log_file [file join $::env(LOG_DIR) $eco_log.log]
    set channel [open $log_file]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set cleared 0
    foreach {line word} $pins {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            # A held clock net has no guides, so the router would leave it open
            if {$eco_route eq "full" && [dict exists $held_clock [[$iterm getNet] getName]]} {
                error "eco: DRT-1231 names $word on the held clock net [[$iterm getNet] getName]"
            }
            odb::dbWire_destroy [[$iterm getNet] getWire]
            incr cleared
        }
    }
    puts "eco: detailed route stopped with DRT-1231, wires of $cleared more nets removed"
    if {!$cleared} {
        error "eco: DRT-1231 named no pin with a routed net in $log_file"
    }
}

# Count the router's violations
proc count_violations {drc_report} {
    if {![file exists $drc_report]} {
        error "eco: the detailed route wrote no report $drc_report"
    }
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $violations
}
set violations [count_violations $drc_report]
set line "eco: $violations violations left by the detailed route (iteration $route_end)"
puts $line
puts $report $line

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/$eco_out.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Extract the repaired wires and report again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$eco_out.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "after repair"
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_slack "after repair, func"
close $report
puts "eco: wrote $report_file"
