# Outside the build: no stage of the committed flow runs this file. It runs
# as `make fix FIX_PASSES=1` at commit 25f07dc, where it is flow/eco_fix.tcl
# (README, "Scripts outside the build").

# Last repairs on the ECO's routed database

# Stems of the pass's databases and log
# ECO_IN also names its SPEF and its detailed-route report ECO_IN_drc.rpt.
proc fix_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set eco_in [fix_env ECO_IN 5_4_eco_2]
set eco_out [fix_env ECO_OUT 5_5_fix]
set eco_log [fix_env ECO_LOG 5_5_fix]

# Margins of this stage
# A pass repairs the few slew and setup misses and spacing violations that the
# last ECO round's full route left, without routing the block again. The wires
# of every untouched net stay, so slack moves only on the nets routed again.
# The slew target is 10% under the limit and the setup target 10 ps over zero,
# for the routed wires of those nets against the repairs' estimate.
# FIX_SLEW_MARGIN gives another slew target, in percent under the limit.
set slew_margin [fix_env FIX_SLEW_MARGIN 10]
set setup_margin 10
# Driver buffers on the nets still over the slew limit (see below)
set driver_buffers [fix_env FIX_DRIVER_BUFFERS 0]
# With FIX_REPAIRS at 0 a pass makes no repair and routes again only the nets
# that the last route's violations name, and the net of any pin without an
# access point. Repairs in the dense rows of u_combine can cost more route
# than a pass can end, because the kept nets over the changed cells' pins are
# routed again with them.
set fix_repairs [fix_env FIX_REPAIRS 1]
# Driver buffer cell, and the setup slack in ps that its driver needs
set driver_buffer_cell BUFx4f_ASAP7_75t_L
set driver_buffer_slack 10
# Guides: margin around a net's pins, and the keep-out around a marker on
# its layer, in microns. The keep-out clears the 0.51 um stack landings of
# the memory grid and the wide-metal spacing beside them.
set guide_margin 3.0
set marker_keep_out 0.6
# Kept wires over a changed cell's pins: the margin around each pin, the
# reach of a net's wire beyond its pins' span, in microns, and the highest
# routing level checked (M2)
set pin_pad 0.05
set wire_reach 20.0
set crossing_level 2
# The detailed route ends at this iteration at the latest; what it leaves
# is routed again by the next pass, from the nets that its violations name
set route_end 12

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/$eco_log.rpt
set report [open $report_file w]
proc note {line} {
    global report
    puts $line
    puts $report $line
    flush $report
}

# Wire estimate of the nets that the repairs make or change
# The repairs see every kept net through the extraction, and each net that
# they make or change through the placement estimate. On the worst setup paths
# after the ECO the extraction carries about 1.38 times the estimate's wire
# capacitance, against 1.13 to 1.19 on signal nets at large, so new nets there
# come out of the route slower than the repairs see them. The estimate's
# signal wire capacitance per micron is therefore scaled by FIX_WIRE_CAP_SCALE
# (1.35 by default). Its resistance stays, because the extracted resistance of
# nets over 20 um is 0.8 to 0.9 times the estimate's.
set wire_cap_scale [fix_env FIX_WIRE_CAP_SCALE 1.35]
set scene [sta::find_scene slow]
set wire_res [expr {[est::wire_signal_resistance $scene] / [sta::unit_scale resistance] * [sta::unit_scale distance]}]
set wire_cap [expr {[est::wire_signal_capacitance $scene] / [sta::unit_scale capacitance] * [sta::unit_scale distance]}]
set_wire_rc -signal -resistance $wire_res -capacitance [expr {$wire_cap * $wire_cap_scale}]
puts [format "fix: signal wire estimate %.4f kohm/um and %.4f fF/um (%.2f times the platform's %.4f fF/um)" \
    $wire_res [expr {$wire_cap * $wire_cap_scale}] $wire_cap_scale $wire_cap]

# Fillers out first, then the extracted wires (flow/eco.tcl gives the reasons)
remove_fillers
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$eco_in.spef
if {![file exists $spef]} {
    error "fix: no extraction $spef of the database read"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc count_violators {check scene} {
    sta::redirect_string_begin
    report_check_types $check -violators -scenes $scene
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        note [format "fix: %-22s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %5d slew and %3d capacitance misses" \
            $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] \
            [count_violators -max_slew $corner] [count_violators -max_capacitance $corner]]
    }
}
proc report_func {label} {
    set_case_analysis 0 [get_ports {test_mode scan_enable}]
    report_slack "$label, func"
    unset_case_analysis [get_ports {test_mode scan_enable}]
}
report_slack "before repair"
report_func "before repair"

# Violations of the last route: net name -> list of {layer x0 y0 x1 y1} in microns
set drc_in $::env(REPORTS_DIR)/${eco_in}_drc.rpt
if {![file exists $drc_in]} {
    error "fix: no detailed-route report $drc_in of the database read"
}
set channel [open $drc_in]
set text [read $channel]
close $channel
set listed [regexp -all -line {^\s*violation type:} $text]
set markers {}
set parsed 0
foreach entry [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} $text] {
    if {![regexp {srcs:([^\n]*)} $entry -> sources] ||
        ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x0 y0 x1 y1 layer]} {
        error "fix: unparsed violation in $drc_in: $entry"
    }
    incr parsed
    foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict lappend markers $name [list $layer $x0 $y0 $x1 $y1]
    }
}
if {$parsed != $listed} {
    error "fix: $listed violations in $drc_in, $parsed parsed"
}
note "fix: $listed violations in the last route, on [dict size $markers] signal nets"

# Pins without an access point in an earlier attempt of this pass
# In its incremental mode the detailed router finds a kept net's pin from the
# ends of the net's wire in each worker's box. It stops with DRT-1231 ("Pin
# ... does not have access point") when the wire ends on the pin's shape in a
# box that holds none of the pin's access points, which the odb access points
# do not predict. flow/flow.mk then runs the pass again with the named pin
# added to ECO_LOG_access.txt. The net of each pin listed there is routed
# again like a net that a violation names, with a guide drawn over its pins'
# span.
set access_file $::env(REPORTS_DIR)/${eco_log}_access.txt
set access_nets 0
if {[file exists $access_file]} {
    set channel [open $access_file]
    set access_text [read $channel]
    close $channel
    foreach pin_name [split [string trim $access_text] "\n"] {
        set cut [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
        if {$cut < 1 || $inst eq "NULL"} {
            error "fix: no instance for the pin $pin_name of $access_file"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "fix: no connected pin $pin_name of $access_file"
        }
        set net [$iterm getNet]
        if {![dict exists $markers [$net getName]]} {
            dict set markers [$net getName] {}
        }
        incr access_nets
        note "fix: [$net getName] routed again, since its pin $pin_name had no access point in an earlier attempt"
    }
}

# Keep the database when nothing is left to fix
# Setup counts in functional mode, as sign-off reads it, and hold, slew and
# capacitance count with the test pins free.
proc misses {} {
    set count 0
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene min] < 0} { incr count }
        incr count [count_violators -max_slew $corner]
        incr count [count_violators -max_capacitance $corner]
    }
    set_case_analysis 0 [get_ports {test_mode scan_enable}]
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} { incr count }
    unset_case_analysis [get_ports {test_mode scan_enable}]
    return $count
}
if {$listed == 0 && $access_nets == 0 && (!$fix_repairs || [misses] == 0)} {
    note [expr {$fix_repairs ? "fix: no route violation, slack or electrical miss, the database is kept" : "fix: no route violation and no repairs, the database is kept"}]
    close $report
    file copy -force $::env(RESULTS_DIR)/$eco_in.odb $::env(RESULTS_DIR)/$eco_out.odb
    file copy -force $drc_in $::env(REPORTS_DIR)/${eco_log}_drc.rpt
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
    exit
}

# Start the incremental global route before the repairs
# The trunk rule comes off for the global router and goes back on before the
# detailed route (flow/eco.tcl). Without a capacity limit the changed nets
# take their shortest paths, as in the ECO's incremental and guides rounds.
set trunk_rules {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set trunk_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![llength [$net getGuides]]} {
        incr unguided
    }
}
note "fix: [dict size $trunk_rules] trunk rules off for the global route, $unguided routed nets without guides"
global_route -start_incremental -infinite_cap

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
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins_before([$net getName]) [net_pins $net]
}

# The repairs leave every clock net alone
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    $net setDoNotTouch 1
}

if {$fix_repairs} {
set ::env(SLEW_MARGIN) $slew_margin
repair_design_helper
unset ::env(SLEW_MARGIN)
report_slack "after repair_design"

# Repair setup in functional mode and hold with the pins free
# Setup repair removes no buffer, as in flow/eco.tcl.
set_case_analysis 0 [get_ports {test_mode scan_enable}]
set ::env(SETUP_SLACK_MARGIN) $setup_margin
repair_timing_helper -setup -skip_buffer_removal
unset_case_analysis [get_ports {test_mode scan_enable}]
report_slack "after setup repair"
repair_timing_helper -hold
report_slack "after hold repair"
report_func "after hold repair"

# Nets still over the slew limit after the repairs
# repair_design sizes and buffers against its own estimate of a new wire, so
# it leaves pins over the limit on nets whose routed wire is several times its
# pins' span. These nets are routed again within their pins' span.
set detoured {}
foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {![string match *VIOLATED* $line]} continue
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set detoured [$net getName] $net
    }
}
note "fix: [dict size $detoured] signal nets still over the slew limit after the repairs, to be routed again"
} else {
    set detoured {}
    note "fix: no repairs (FIX_REPAIRS 0), only the nets that the last route's violations name are routed again"
}

# Buffers at the drivers of those nets
# repair_design judges a net by its own estimate of the wire along its pins'
# tree, so a net that passes there is neither sized nor buffered, whatever its
# routed wire reads. Some of these drivers (an OA211x2 and an XNOR2x2 in
# u_combine) have no larger size anyway. A buffer beside the driver takes the
# routed wire off the weak gate. A driver whose path has less setup slack than
# driver_buffer_slack keeps its net as it is, because the buffer adds its
# delay there.
if {$fix_repairs && $driver_buffers} {
    set buffer_master [[ord::get_db] findMaster $driver_buffer_cell]
    if {$buffer_master eq "NULL"} {
        error "fix: no master $driver_buffer_cell for the driver buffers"
    }
    set_case_analysis 0 [get_ports {test_mode scan_enable}]
    set inserted 0
    dict for {name net} $detoured {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            note "fix: $name has no driving cell pin, left without a driver buffer"
            continue
        }
        set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set paths [find_timing_paths -through $pin -path_delay max]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
        if {$slack < $driver_buffer_slack} {
            note [format "fix: %s left without a driver buffer, setup slack %.1f ps at its driver" $name $slack]
            continue
        }
        # insert_buffer crashes on this hierarchical database, with -net and
        # with -load_pins, so the buffer is put in by odb. The driver drives a
        # new net to the buffer's input, and the buffer drives the old net.
        if {[$driver getModNet] ne "NULL"} {
            note "fix: $name leaves its module at the driver, left without a driver buffer"
            continue
        }
        set buffer [odb::dbInst_create $block $buffer_master "fixdrv_${eco_out}_$inserted"]
        set driver_net [odb::dbNet_create $block "fixdrv_${eco_out}_${inserted}_in"]
        $driver_net setSigType SIGNAL
        $driver disconnect
        $driver connect $driver_net
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
        note [format "fix: %s gets a %s beside its driver %s (setup slack %.1f ps)" \
            $name $driver_buffer_cell [[$driver getInst] getName] $slack]
    }
    unset_case_analysis [get_ports {test_mode scan_enable}]
    note "fix: $inserted driver buffers inserted"
    report_slack "after driver buffers"
    # A driver buffer can speed up a short path enough to break the hold that
    # the repair above met, so hold is repaired again once the buffers are in.
    if {$inserted > 0} {
        repair_timing_helper -hold
        report_slack "after hold repair of the driver buffers"
        report_func "after hold repair of the driver buffers"
    }
}

foreach net $clock_nets {
    $net setDoNotTouch 0
}

# Legalize the new and resized cells with every routed cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
        $place_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[catch {log_cmd detailed_placement} message]} {
    note "fix: legalization failed with the default displacement ($message), so new cells may move further"
    log_cmd detailed_placement -max_displacement {108 108}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets to route again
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
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}

# Kept nets over the changed cells' pins
# The detailed router does not move a kept net without guides, so a short
# between such a net and a changed net beside a new or resized cell stays to
# the end of the route. Every kept signal net with an M1 or M2 wire or a V1 or
# V2 via over a changed cell's pin is therefore routed again, within its
# guides of the last round's global route.
# Find the signal nets outside skip with a wire or via on routing levels 1
# to top_level within pad of a pin of insts (pad and reach in DBU)
proc crossing_nets {block insts pad reach top_level skip} {
    set boxes {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial]} continue
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
                                [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
        }
    }
    set found {}
    if {![llength $boxes]} { return $found }
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {[dict exists $skip $name]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # The pins' span with a margin stands for the wire's extent
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set ib [$iterm getBBox]
            lappend xs [$ib xMin] [$ib xMax]
            lappend ys [$ib yMin] [$ib yMax]
        }
        foreach bterm [$net getBTerms] {
            set ib [$bterm getBBox]
            lappend xs [$ib xMin] [$ib xMax]
            lappend ys [$ib yMin] [$ib yMax]
        }
        if {![llength $xs]} continue
        set wx0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
        set wy0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
        set wx1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
        set wy1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
        set near {}
        foreach b $boxes {
            lassign $b x0 y0 x1 y1
            if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
            lappend near $b
        }
        if {![llength $near]} continue
        $itr begin $wire
        set hit 0
        while {!$hit && [$itr getNextPath $path]} {
            while {[$itr getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                }
                if {$level < 1 || $level > $top_level} continue
                set sx0 [$shape xMin]; set sy0 [$shape yMin]; set sx1 [$shape xMax]; set sy1 [$shape yMax]
                foreach b $near {
                    lassign $b x0 y0 x1 y1
                    if {$x1 <= $sx0 || $x0 >= $sx1 || $y1 <= $sy0 || $y0 >= $sy1} continue
                    set hit 1
                    break
                }
                if {$hit} break
            }
        }
        if {$hit} { dict set found $name $net }
    }
    odb::delete_dbWirePathItr $itr
    return $found
}
set crossing [crossing_nets $block $moved [expr {round($pin_pad * $dbu)}] \
    [expr {round($wire_reach * $dbu)}] $crossing_level $touched]
dict for {name net} $crossing {
    dict set touched $name $net
}
note "fix: [dict size $crossing] kept signal nets over the changed cells' pins, to be routed again"

dict for {name marks} $markers {
    dict set touched $name [$block findNet $name]
}
dict for {name net} $detoured {
    dict set touched $name $net
}

# Route the changed nets globally
# The router's callbacks see only the nets whose pins change, so the nets
# still over the slew limit and the named nets go on its list by name.
set listed_nets 0
dict for {name net} $touched {
    if {[dict exists $markers $name] || [dict exists $detoured $name]} {
        grt::add_net_to_route $net
        incr listed_nets
    }
}
note "fix: $listed_nets named or detoured nets added to the incremental global route"
log_cmd global_route -end_incremental -infinite_cap -allow_congestion -verbose

# Give the trunk rule back only to the trunk nets routed again
# A kept trunk net keeps its wires as drawn, and the detailed router then
# checks them with the default spacing. With the rule back on every kept trunk
# net, the router finds thousands of spacing violations on M6 and M7 beside
# the kept trunk wires, and the pass cannot end.
dict for {name rule} $trunk_rules {
    if {[dict exists $touched $name]} {
        [$block findNet $name] setNonDefaultRule $rule
    }
}

set trunk 0
dict for {name net} $touched {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr trunk
    }
}
note "fix: $changes(new) instances new, $changes(resized) resized, $changes(moved) moved; [dict size $touched] nets to route again, $trunk of them with the trunk rule"

# Split a rectangle {x0 y0 x1 y1} around holes; returns the pieces
proc rect_minus {rect holes} {
    set pieces [list $rect]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
                lappend next $piece
                continue
            }
            if {$hx0 > $x0} { lappend next [list $x0 $y0 $hx0 $y1] }
            if {$hx1 < $x1} { lappend next [list $hx1 $y0 $x1 $y1] }
            set cx0 [expr {max($x0, $hx0)}]
            set cx1 [expr {min($x1, $hx1)}]
            if {$hy0 > $y0} { lappend next [list $cx0 $y0 $cx1 $hy0] }
            if {$hy1 < $y1} { lappend next [list $cx0 $hy1 $cx1 $y1] }
        }
        set pieces $next
    }
    return $pieces
}

# Draw the guides of the nets routed again
# Every other net keeps its wires. A net on the global router's guides keeps
# them. A net named by a violation, or left without guides, gets a guide drawn
# over its pins' span and 3 um, one rectangle a layer on M1 to M7, with a hole
# of 0.6 um around each marker on its layer. Only these nets get drawn guides,
# because the detailed route stalls in its first guides tiles iteration when
# every net has one.
set margin [expr {round($guide_margin * $dbu)}]
set keep_out [expr {round($marker_keep_out * $dbu)}]
set core [$block getCoreArea]
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set guides 0
set widened 0
set global_guides 0
dict for {name net} $touched {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set marks {}
    if {[dict exists $markers $name]} {
        set marks [dict get $markers $name]
    } elseif {[llength [$net getGuides]]} {
        incr global_guides
        continue
    }
    # A net that the global router left without guides gets the drawn
    # guide too
    $net clearGuides
    if {[llength $xs] < 4} continue
    # A net with a marker over a memory takes in the whole memory. Such a net
    # crosses the memory only on M5 to M7, where the memory grid's stacks
    # leave few M6 tracks, and within a guide that holds a few microns of the
    # memory's height it shorts with kept nets at the stack columns. The wider
    # guide lets the router cross elsewhere or go round. Only these nets are
    # widened, because widening every net whose span overlaps a memory stops
    # the detailed route with a vector<bool> length error.
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        set under 0
        foreach mark $marks {
            lassign $mark layer_name kx0 ky0 kx1 ky1
            set cx [expr {round(($kx0 + $kx1) / 2.0 * $dbu)}]
            set cy [expr {round(($ky0 + $ky1) / 2.0 * $dbu)}]
            if {$cx >= $mx0 && $cx <= $mx1 && $cy >= $my0 && $cy <= $my1} {
                set under 1
            }
        }
        if {!$under} continue
        set x0 [expr {min($x0, $mx0)}]
        set y0 [expr {min($y0, $my0)}]
        set x1 [expr {max($x1, $mx1)}]
        set y1 [expr {max($y1, $my1)}]
        incr widened
    }
    set span [list [expr {max($x0 - $margin, [$core xMin])}] [expr {max($y0 - $margin, [$core yMin])}] \
                   [expr {min($x1 + $margin, [$core xMax])}] [expr {min($y1 + $margin, [$core yMax])}]]
    foreach layer $layers {
        set holes {}
        foreach mark $marks {
            lassign $mark layer_name x0 y0 x1 y1
            if {$layer_name ne [$layer getName]} continue
            lappend holes [list [expr {round($x0 * $dbu) - $keep_out}] [expr {round($y0 * $dbu) - $keep_out}] \
                                [expr {round($x1 * $dbu) + $keep_out}] [expr {round($y1 * $dbu) + $keep_out}]]
        }
        foreach piece [rect_minus $span $holes] {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$piece] 0
            incr guides
        }
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[llength [$net getGuides]]} {
        $net clearGuides
    }
    incr kept
}
note "fix: [dict size $touched] nets to route: $global_guides on the global router's guides, $guides guides drawn for the rest, $widened times widened to a memory; $kept nets keep their wires"

# Route the nets in detail
# The clock nets stay on M6 and M7 as flow/pre_detail_route.tcl keeps them,
# without its trunk rule on every trunk net (see above).
set ::clock_nets_rule 0
source [file join [file dirname [info script]] clock_nets.tcl]
set drc_report $::env(REPORTS_DIR)/${eco_log}_drc.rpt
set route_end [expr {min($route_end, $::env(DETAILED_ROUTE_END_ITERATION))}]
log_cmd detailed_route -output_drc $drc_report \
    -droute_end_iter $route_end -verbose 1
if {![file exists $drc_report]} {
    error "fix: the detailed route wrote no report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
note "fix: $violations violations left by the detailed route"

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$eco_out.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Extract and report again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$eco_out.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "after route"
report_func "after route"
close $report
puts "fix: wrote $report_file"
