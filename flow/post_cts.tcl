# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the signal pin of a cell on one side
proc signal_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] == $output && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return ""
}

# Tell the tree's cells apart
proc lib_cell_of {inst} {
    return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_tree_buffer {inst} {
    set lib_cell [lib_cell_of $inst]
    return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_sink {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    return [expr {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_register_clock]}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_name {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Check whether a point lies over a macro or its 2 um halo
# No cell can stand there. The legalizer moves a cell placed there to the
# first free site beside the macro, so tests of crowding at such a point see
# nothing.
proc over_macro {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] / double($dbu) - 2.5 && $x < [$box xMax] / double($dbu) + 2.5 &&
            $y > [$box yMin] / double($dbu) - 2.5 && $y < [$box yMax] / double($dbu) + 2.5} {
            return 1
        }
    }
    return 0
}

# The location of the load nearest a point, in microns
proc nearest_load {loads x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach load $loads {
        lassign [[$load getInst] getLocation] load_x load_y
        set load_x [expr {$load_x / double($dbu)}]
        set load_y [expr {$load_y / double($dbu)}]
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $load_x $load_y]
        }
    }
    return [lrange $best 1 2]
}

# Find an upper-tree cell near a point
# Port buffers, repeaters, level buffers and clones count, within a Manhattan
# distance in microns.
proc upper_tree_cell_near {x y distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_balance_* $name] ||
            [string match clkbuf_leaf_* $name] || [string match clkbuf_cfg_delay* $name]} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y) < $distance} {
            return 1
        }
    }
    return 0
}

# Add a clock buffer ahead of some loads of a net
# Plain odb edits, because insert_buffer stops with EST-0104 once the
# parasitics have been estimated and a pin has been moved by odb.
proc add_clock_buffer {name master_name x y driver_net loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $output_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output_net
    }
    [signal_pin $buffer 0] connect $driver_net
    [signal_pin $buffer 1] connect $output_net
    return $buffer
}

# Find the buffers and gates of a clock
proc tree_cells_below {net} {
    set cells {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
            lappend cells $inst
            set output_net [[signal_pin $inst 1] getNet]
            if {$output_net ne "NULL"} {
                lappend cells {*}[tree_cells_below $output_net]
            }
        }
    }
    return $cells
}

proc root_net {clock} {
    return [[[ord::get_db_block] findBTerm $clock] getNet]
}

# Read the constraints with the tree built
# With the tree built, port budgets count from the registers' mean clock
# arrival, which the SDC measures when clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# Buffer the clock ports
# The SDC drives each port from BUFx4_ASAP7_75t_R, which gives over 90 ps of
# slew into the tree's root nets. A BUFx12f_ASAP7_75t_L beside the port
# takes that load.
foreach clock {core_clk cfg_clk} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set core [$block getCoreArea]
    set x [expr {min(max($port_x, double([$core xMin]) / $dbu + 1.0), double([$core xMax]) / $dbu - 2.0)}]
    set y [expr {min(max($port_y, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 1.0)}]
    set net [root_net $clock]
    add_clock_buffer clkbuf_port_$clock BUFx12f_ASAP7_75t_L $x $y $net [loads_of $net]
    set ::port_location($clock) [list $x $y]
}

# Repeat the trunk from each port buffer to the root of its tree
# The core_clk root sits at the centre of the sinks, 113 um of route from the
# port buffer, which alone gives 44 ps of slew at the root's input. One
# BUFx12f_ASAP7_75t_L every 60 um keeps the trunk pins at about 23 ps at SS.
# Repeaters every 30 um would give 15 ps but cost 23 ps of insertion each.
set trunk_spacing 60.0
foreach clock {core_clk cfg_clk} {
    set port_buffer [$block findInst clkbuf_port_$clock]
    set trunk_net [[signal_pin $port_buffer 1] getNet]
    set loads [loads_of $trunk_net]
    if {[llength $loads] != 1} {
        continue
    }
    set head [lindex $loads 0]
    lassign [$port_buffer getLocation] start_x start_y
    lassign [[$head getInst] getLocation] end_x end_y
    set span_x [expr {double($end_x - $start_x) / $dbu}]
    set span_y [expr {double($end_y - $start_y) / $dbu}]
    set length [expr {abs($span_x) + abs($span_y)}]
    set repeaters [expr {int(ceil($length / $trunk_spacing)) - 1}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set along [expr {$length * $index / ($repeaters + 1)}]
        if {$along <= abs($span_x)} {
            set x [expr {double($start_x) / $dbu + ($span_x < 0 ? -$along : $along)}]
            set y [expr {double($start_y) / $dbu}]
        } else {
            set x [expr {double($end_x) / $dbu}]
            set rest [expr {$along - abs($span_x)}]
            set y [expr {double($start_y) / $dbu + ($span_y < 0 ? -$rest : $rest)}]
        }
        set repeater [add_clock_buffer clkbuf_trunk_${clock}_$index BUFx12f_ASAP7_75t_L $x $y $trunk_net [list $head]]
        set head [signal_pin $repeater 0]
    }
    puts [format "post_cts: %s trunk of %.1f um from the port buffer to the root, %d repeaters" $clock $length $repeaters]
}

# Put the clock gates at the leaf level
# pre_cts.tcl moved every gated register onto its root clock, so the tree
# builder clustered gated and free registers alike. Below each net that
# drives leaf buffers, the registers are now grouped again: the free ones
# into clusters for the leaf buffers, and those behind one clock gate into
# clusters of their own, each driven by a copy of that gate placed at its
# centre. A gated register therefore sees the levels of a free one. A gate
# behind another gate (the CAM entry gates behind their group gates) is
# driven by a copy of the outer gate that is clocked one tree level higher.
# The first copy of a gate is the gate itself with its own output net, and
# the others take its name with a number and keep its enable and test
# enable, so the names of synthesis stay. The tree builder's dummy loads on
# the leaf nets go, because the clusters change.
set ::cluster_limit 20
set ::gate_copies [dict create]
set ::gate_of_copy [dict create]

proc split_by_location {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set points [lmap load $loads {list $load {*}[[$load getInst] getLocation]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ranked [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
    set half [expr {[llength $ranked] / 2}]
    set first [lmap point [lrange $ranked 0 [expr {$half - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $ranked $half end] {lindex $point 0}]
    return [concat [split_by_location $first $limit] [split_by_location $second $limit]]
}

proc centre_of {loads} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    return [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
}

proc gate_depth {gate} {
    set depth 0
    while {[dict get $::gate_parent $gate] ne ""} {
        set gate [dict get $::gate_parent $gate]
        incr depth
    }
    return $depth
}

proc move_loads {loads net} {
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

# Make a copy of a clock gate
proc new_gate_copy {gate clock_net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set original [$block findInst $gate]
    set count [expr {[dict exists $::gate_copies $gate] ? [dict get $::gate_copies $gate] : 0}]
    if {$count == 0} {
        set copy $original
        [$copy findITerm GCLK] connect [$block findNet [dict get $::gate_net $gate]]
    } else {
        set copy [odb::dbInst_create $block [$original getMaster] ${gate}_copy_$count]
        foreach pin {ENA SE} {
            set net [[$original findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set output_net [odb::dbNet_create $block [dict get $::gate_net $gate]_copy_$count]
        $output_net setSigType CLOCK
        [$copy findITerm GCLK] connect $output_net
    }
    [$copy findITerm CLK] connect $clock_net
    $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $copy setPlacementStatus PLACED
    dict set ::gate_copies $gate [expr {$count + 1}]
    dict set ::gate_of_copy [$copy getName] $gate
    return $copy
}

# Find the region's copy of an outer gate
# An outer gate is clocked one tree level higher than the gates behind it,
# so that the registers behind both sit at the depth of the others.
proc outer_gate_copy {gate region_name nets x y} {
    upvar 1 $region_name region
    if {[dict exists $region $gate]} {
        return [dict get $region $gate]
    }
    set clock_net [lindex $nets 0]
    set parent [dict get $::gate_parent $gate]
    if {$parent ne ""} {
        set clock_net [[[outer_gate_copy $parent region [lrange $nets 1 end] $x $y] findITerm GCLK] getNet]
    }
    set copy [new_gate_copy $gate $clock_net $x $y]
    dict set region $gate $copy
    return $copy
}

# Find the tree nets above a net
proc nets_above {net levels} {
    set nets [list $net]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "post_cts: no tree net above [$net getName] for an outer clock gate"
        }
        set net [[signal_pin [$driver getInst] 0] getNet]
        lappend nets $net
    }
    return $nets
}

# Find the leaf buffers below each net
set regions [dict create]
foreach clock {core_clk cfg_clk} {
    foreach inst [tree_cells_below [root_net $clock]] {
        set output_net [[signal_pin $inst 1] getNet]
        if {$output_net eq "NULL" || ![is_tree_buffer $inst]} {
            continue
        }
        foreach load [loads_of $output_net] {
            if {[is_sink $load]} {
                dict lappend regions [[signal_pin $inst 0] getNet] $inst
                break
            }
        }
    }
}

# Cluster the registers of each region again
set leaf_added 0
set leaf_removed 0
set dummy_removed 0
dict for {clock_net buffers} $regions {
    set free {}
    set gated [dict create]
    set dummies {}
    foreach buffer $buffers {
        foreach load [loads_of [[signal_pin $buffer 1] getNet]] {
            set name [[$load getInst] getName]
            if {[dict exists $::gate_of_sink $name]} {
                dict lappend gated [dict get $::gate_of_sink $name] $load
            } elseif {[is_sink $load]} {
                lappend free $load
            } else {
                set output [signal_pin [$load getInst] 1]
                if {$output ne "" && [$output getNet] ne "NULL" && [llength [loads_of [$output getNet]]]} {
                    error "post_cts: leaf net of [$buffer getName] drives [$name], which has loads"
                }
                lappend dummies [$load getInst]
            }
        }
    }
    foreach dummy $dummies {
        odb::dbInst_destroy $dummy
        incr dummy_removed
    }

    set spare $buffers
    if {[llength $free]} {
        foreach cluster [split_by_location $free $::cluster_limit] {
            lassign [centre_of $cluster] x y
            if {[llength $spare]} {
                set buffer [lindex $spare 0]
                set spare [lrange $spare 1 end]
                $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
                move_loads $cluster [[signal_pin $buffer 1] getNet]
            } else {
                set buffer [add_clock_buffer clkbuf_cluster_$leaf_added BUFx12f_ASAP7_75t_L $x $y $clock_net $cluster]
                incr leaf_added
            }
        }
    }

    set region [dict create]
    lassign [[[$clock_net getFirstOutput] getInst] getLocation] region_x region_y
    dict for {gate loads} $gated {
        set parent [dict get $::gate_parent $gate]
        set nets [nets_above $clock_net [gate_depth $gate]]
        foreach cluster [split_by_location $loads $::cluster_limit] {
            lassign [centre_of $cluster] x y
            set gate_clock $clock_net
            if {$parent ne ""} {
                set gate_clock [[[outer_gate_copy $parent region [lrange $nets 1 end] \
                    [expr {double($region_x) / $dbu}] [expr {double($region_y) / $dbu}]] findITerm GCLK] getNet]
            }
            set copy [new_gate_copy $gate $gate_clock $x $y]
            move_loads $cluster [[$copy findITerm GCLK] getNet]
        }
    }

    foreach buffer $spare {
        set leaf_net [[signal_pin $buffer 1] getNet]
        if {[llength [loads_of $leaf_net]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf_net
            incr leaf_removed
        }
    }
}
set copy_count 0
dict for {gate count} $::gate_copies {
    incr copy_count $count
}
set unused [expr {[dict size $::gate_net] - [dict size $::gate_copies]}]
puts "post_cts: [dict size $regions] leaf regions, $copy_count copies of [dict size $::gate_copies] clock gates ($unused unused), $leaf_added leaf buffers added, $leaf_removed removed, $dummy_removed dummy loads removed"

# Find the leaf buffers of the free register tree
# A leaf buffer is a tree buffer whose output drives a register clock pin
# of a standard cell. Gated branches are not searched, because the memories are ungated.
proc free_leaf_buffers {net} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst]} {
            continue
        }
        set load_net [[signal_pin $inst 1] getNet]
        if {$load_net eq "NULL"} {
            continue
        }
        foreach load [loads_of $load_net] {
            if {[is_sink $load] && ![[[$load getInst] getMaster] isBlock]} {
                lappend found $inst
                break
            }
        }
        lappend found {*}[free_leaf_buffers $load_net]
    }
    return $found
}

# Hang the memories on the register tree
# Each memory clock pin (25 fF) gets its own BUFx16f_ASAP7_75t_L, driven by
# the net that feeds the nearest leaf buffer of the free register tree, so the
# pin is clocked one buffer below the same tree node as that leaf's flops.
set memory_index 0
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set nearest_distance 0
    foreach leaf [free_leaf_buffers [root_net $root_name]] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "post_cts: no leaf buffer of $root_name for $inst_name/$pin_name"
    }

    set parent [[signal_pin $nearest 0] getNet]
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {double([$macro_box xMin]) / $dbu - 1.0}]
    } else {
        set buffer_x [expr {double([$macro_box xMax]) / $dbu + 1.0}]
    }
    add_clock_buffer clkbuf_memory_$memory_index BUFx16f_ASAP7_75t_L \
        $buffer_x [expr {double($pin_y) / $dbu}] $parent [list $iterm]
    puts "post_cts: $inst_name/$pin_name on [$parent getName] beside [$nearest getName]"
    incr memory_index
}
estimate_parasitics -placement

# Repair slew on the tree
# The tree builder sizes for the Liberty slew limits, far above the 45 ps that
# the SDC sets on clock pins. Each buffer whose loads see more than its net's
# target at SS moves up one drive strength. Routed wires come out slower than
# this estimate, the more so the longer the net, from up to 1.2 times under
# 25 um of wire to 2.4 times on the 175 um H-tree net. The target therefore
# falls with the span of the net: 37 ps for a pin box under 25 um across,
# 33 ps under 75 um, and 26 ps above. A BUFx24_ASAP7_75t_L still over its target is
# cloned, and the clone takes the half of the loads on its side of the load
# centroid. A clock gate copy over its target is split in the same way, since
# no larger ICG cell exists.
set ::slew_ladder {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::clone_index 0

proc slew_target {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span < 25.0} {
        return 37.0
    } elseif {$span < 75.0} {
        return 33.0
    }
    return 26.0
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach load [loads_of $net] {
        set worst [expr {max($worst, [get_property [get_pins [pin_name $load]] slew_max])}]
    }
    return $worst
}

proc split_driver {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [[signal_pin $inst 1] getNet]
    set loads [loads_of $net]
    if {[llength $loads] < 2} {
        return 0
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set ranked [lsort -integer -index 1 [lmap load $loads x $xs y $ys {list $load [expr {$axis ? $y : $x}] $x $y}]]
    set half [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach entry $half {
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
    }
    set count [llength $half]
    set x [expr {double($sum_x) / $count / $dbu}]
    set y [expr {double($sum_y) / $count / $dbu}]
    set loads [lmap entry $half {lindex $entry 0}]
    # A trunk net's clone stands near its driver, so that the net above it
    # gains a load and little wire. Clones at the centroid of their loads pull
    # each parent net further out, until the port buffer itself is cloned far
    # from the port. Clones one row above the driver put trunk-rule via stacks
    # so close that the detailed route stalls on M6 spacing and shorts. The
    # clone therefore stands at least 5 um from its driver towards its loads,
    # or at their centroid if that is nearer.
    set leaf 0
    foreach load [loads_of $net] {
        if {[is_sink $load]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lassign [$inst getLocation] driver_x driver_y
        set driver_x [expr {double($driver_x) / $dbu}]
        set driver_y [expr {double($driver_y) / $dbu}]
        set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        # Further along, by 3 um at a time, while another upper-tree cell
        # stands within 2 um, since a clone of a clone would otherwise
        # land beside the first clone.
        # Points over a macro are passed over, because the legalizer stacks
        # the clones aimed there in one column of sites at the macro's halo,
        # and the detailed route then cannot clear M6 over the memory beside
        # that column.
        for {set step 5.0} {$step < $reach} {set step [expr {$step + 3.0}]} {
            set try_x [expr {$driver_x + ($x - $driver_x) * $step / $reach}]
            set try_y [expr {$driver_y + ($y - $driver_y) * $step / $reach}]
            if {![over_macro $try_x $try_y] && ![upper_tree_cell_near $try_x $try_y 2.0]} {
                break
            }
        }
        if {$step < $reach} {
            set x $try_x
            set y $try_y
        }
    }
    # A centroid over a macro gives way to the load nearest it, so that the
    # new cell stands among its loads rather than in the macro's halo.
    if {[over_macro $x $y]} {
        lassign [nearest_load $loads $x $y] x y
    }
    if {[is_clock_gate $inst]} {
        set copy [new_gate_copy [dict get $::gate_of_copy [$inst getName]] [[$inst findITerm CLK] getNet] $x $y]
        move_loads $loads [[$copy findITerm GCLK] getNet]
        return 1
    }
    add_clock_buffer clkbuf_clone_$::clone_index [[$inst getMaster] getName] $x $y \
        [[signal_pin $inst 0] getNet] $loads
    incr ::clone_index
    return 1
}

proc repair_tree_slew {} {
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        set stuck {}
        foreach clock {core_clk cfg_clk} {
            foreach inst [tree_cells_below [root_net $clock]] {
                set output_net [[signal_pin $inst 1] getNet]
                if {$output_net eq "NULL"} {
                    continue
                }
                set worst [worst_load_slew $output_net]
                if {$worst <= [slew_target $output_net]} {
                    continue
                }
                # The port buffers and trunk repeaters are sized and spaced
                # above, and a change to them would change every branch.
                if {[string match clkbuf_port_* [$inst getName]] || [string match clkbuf_trunk_* [$inst getName]]} {
                    lappend stuck [format "%s %.1f" [$inst getName] $worst]
                    continue
                }
                set rung [lsearch $::slew_ladder [[$inst getMaster] getName]]
                if {$rung >= 0 && $rung < [llength $::slew_ladder] - 1} {
                    $inst swapMaster [[ord::get_db] findMaster [lindex $::slew_ladder [expr {$rung + 1}]]]
                    incr changed
                } elseif {($rung == [llength $::slew_ladder] - 1 || [is_clock_gate $inst]) && [split_driver $inst]} {
                    incr changed
                } else {
                    lappend stuck [format "%s %.1f" [$inst getName] $worst]
                }
            }
        }
        estimate_parasitics -placement
        puts "post_cts: slew round $round changed $changed tree cells"
        if {$changed == 0} {
            break
        }
    }
    foreach line $stuck {
        puts "post_cts: slew over its target below $line"
    }
}

repair_tree_slew

# Balance the branches of each clock
# The gates sit at the leaf level, but the branch nets above the leaf
# regions and the leaf drivers still spread the sinks over about 50 ps, and
# pads trim that spread. The latest path of each net's subtree is measured
# from the leaves up, and the target of the clock is the latest path of the
# unpadded tree. Every branch, and every group of sinks that a net drives
# directly, is then padded at its head to reach the target. Padding a whole
# subtree at its head keeps the number of delay cells low. A pass follows
# each legalization, because moved pad cells come out slower than planned.
#
# A pad is a chain of BUFx2_ASAP7_75t_L, planned at 25 ps a cell, late at SS.
# A cell gives about 17 ps where it is inserted, but legalization spreads the
# chain, and at the trunk wire estimate each spread cell costs more. Planned
# at 17 ps, the padded branches overshoot further with every pass, and at
# 25 ps they settle within about 20 ps of the target. HB4xp67_ASAP7_75t_L is
# not used. It gives 60 ps a cell but drives so weakly that its delay reaches
# 99 ps and its slew 58 ps when legalization moves the next cell 10 um away.
set ::buffer_step 25.0

proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc latency_below {net reference} {
    if {[info exists ::latency($net)]} {
        return $::latency($net)
    }
    set latest ""
    set direct {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_sink $load]} {
            lappend direct [expr {[arrival $load] - $reference}]
        } elseif {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
            set output [signal_pin $inst 1]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            set start [arrival $output]
            set below [latency_below [$output getNet] $start]
            if {$below ne ""} {
                set total [expr {$start - $reference + $below}]
                set latest [expr {$latest eq "" ? $total : max($latest, $total)}]
            }
        }
    }
    if {[llength $direct]} {
        set mean [expr {[tcl::mathop::+ {*}$direct] / [llength $direct]}]
        set latest [expr {$latest eq "" ? $mean : max($latest, $mean)}]
    }
    set ::latency($net) $latest
    return $latest
}

# Plan the pads from the root down
# Every branch is padded so that its latest path reaches the clock's target
# arrival, and the pad is carried into the branch as a shift. The target is
# fixed after the first pass, so a branch that came out late never pulls the
# others up.
proc plan_pads {net reference shift target} {
    set direct {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_sink $load]} {
            lappend direct $load
            continue
        }
        if {!([is_tree_buffer $inst] || [is_clock_gate $inst])} {
            continue
        }
        set output [signal_pin $inst 1]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        set start [arrival $output]
        set below [latency_below [$output getNet] $start]
        if {$below eq ""} {
            continue
        }
        set pad [expr {$target - ($reference + $shift) - ($start - $reference + $below)}]
        if {$pad >= $::buffer_step / 2} {
            lappend ::balance_plan [list $net $load $pad]
        } elseif {$pad <= -$::buffer_step && [string match clkbuf_balance_* [driver_name [$load getNet]]]} {
            lappend ::balance_plan [list $net $load $pad]
        } else {
            set pad 0.0
        }
        plan_pads [$output getNet] $start [expr {$shift + $pad}] $target
    }
    if {[llength $direct]} {
        set total 0.0
        foreach load $direct {
            set total [expr {$total + [arrival $load]}]
        }
        set pad [expr {$target - $shift - $total / [llength $direct]}]
        if {$pad >= $::buffer_step / 2} {
            set ::direct_sinks($net) $direct
            lappend ::balance_plan [list $net direct $pad]
        }
    }
}

# Remove pad cells ahead of a branch head
# Legalization moves pad cells apart, and a chain then comes out slower than
# planned. A branch that overshoots the target loses pad cells from its
# head upwards.
proc trim_pad {head pad} {
    set removed 0
    while {$pad <= -$::buffer_step / 2} {
        if {![string match clkbuf_balance_* [driver_name [$head getNet]]] || [llength [loads_of [$head getNet]]] != 1} {
            break
        }
        set driver [[[$head getNet] getFirstOutput] getInst]
        set input_net [[signal_pin $driver 0] getNet]
        set old_net [$head getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        $head connect $input_net
        set pad [expr {$pad + $::buffer_step}]
        incr removed
    }
    return [expr {-$removed}]
}

proc add_pad {net head pad} {
    if {$pad < 0} {
        return [trim_pad $head $pad]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$head eq "direct"} {
        set loads $::direct_sinks($net)
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        set leaf [add_clock_buffer clkbuf_balance_$::delay_index BUFx12f_ASAP7_75t_L \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net $loads]
        incr ::delay_index
        set head [signal_pin $leaf 0]
        set pad [expr {$pad - 25.0}]
    }
    set buffers [expr {int(round($pad / $::buffer_step))}]
    lassign [[$head getInst] getLocation] x y
    set cells [lrepeat $buffers BUFx2_ASAP7_75t_L]
    foreach master $cells {
        add_clock_buffer clkbuf_balance_$::delay_index $master \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$head getNet] [list $head]
        incr ::delay_index
    }
    return [llength $cells]
}

# Report the sink arrivals by leaf driver
proc report_leaf_arrivals {clock} {
    set figures [dict create buffer {} gate {}]
    foreach inst [tree_cells_below [root_net $clock]] {
        set output_net [[signal_pin $inst 1] getNet]
        if {$output_net eq "NULL"} {
            continue
        }
        set kind [expr {[is_clock_gate $inst] ? "gate" : "buffer"}]
        foreach load [loads_of $output_net] {
            if {[is_sink $load] && ![[[$load getInst] getMaster] isBlock]} {
                dict lappend figures $kind [arrival $load]
            }
        }
    }
    dict for {kind arrivals} $figures {
        if {[llength $arrivals]} {
            puts [format "post_cts: %s sinks behind a %s, %d, arrival %.1f to %.1f ps, mean %.1f ps" $clock $kind \
                [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        }
    }
}

foreach clock {core_clk cfg_clk} {
    report_leaf_arrivals $clock
}

set ::delay_index 0
foreach clock {core_clk cfg_clk} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set ::balance_plan {}
        array unset ::direct_sinks
        array unset ::latency
        set head [signal_pin [$block findInst clkbuf_port_$clock] 1]
        set latest [latency_below [$head getNet] [arrival $head]]
        if {$pass == 0} {
            set target [expr {[arrival $head] + $latest}]
        }
        plan_pads [$head getNet] [arrival $head] 0.0 $target
        set added 0
        set removed 0
        foreach step $::balance_plan {
            set change [add_pad {*}$step]
            if {$change < 0} {
                incr removed [expr {-$change}]
            } else {
                incr added $change
            }
        }
        puts [format "post_cts: %s pass %d target %.1f ps, latest path %.1f ps below the port buffer, %d pads, %d delay cells added, %d removed" \
            $clock $pass $target $latest [llength $::balance_plan] $added $removed]
        if {$added + $removed == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
repair_tree_slew

# Delay cfg_clk to the core_clk insertion delay
# The two clocks have aligned edges at the ports and are timed together, so
# the cfg_clk tree gets a chain of BUFx2_ASAP7_75t_L behind its port buffer
# until its mean register arrival at SS is within half a buffer of that of
# core_clk. A chain that overshoots loses its first buffer again.
proc remove_chain_buffer {head} {
    set head_net [$head getNet]
    set buffer [[lindex [loads_of $head_net] 0] getInst]
    set output_net [[signal_pin $buffer 1] getNet]
    set loads [loads_of $output_net]
    odb::dbInst_destroy $buffer
    foreach load $loads {
        $load disconnect
        $load connect $head_net
    }
    odb::dbNet_destroy $output_net
}

lassign $::port_location(cfg_clk) chain_x chain_y
set chain_index 0
set step 16.0
for {set round 0} {$round < 8} {incr round} {
    set lag [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
    puts [format "post_cts: cfg_clk arrives %.1f ps before core_clk with %d chain buffers" $lag $chain_index]
    if {abs($lag) <= $step / 2} {
        break
    }
    set head [signal_pin [$block findInst clkbuf_port_cfg_clk] 1]
    if {$lag < 0} {
        remove_chain_buffer $head
        incr chain_index -1
        estimate_parasitics -placement
        continue
    }
    set count [expr {max(1, int(0.8 * $lag / $step))}]
    for {set i 0} {$i < $count} {incr i} {
        set head_net [$head getNet]
        add_clock_buffer clkbuf_cfg_delay_$chain_index BUFx2_ASAP7_75t_L $chain_x $chain_y \
            $head_net [loads_of $head_net]
        incr chain_index
    }
    estimate_parasitics -placement
    set new_lag [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
    set step [expr {($lag - $new_lag) / $count}]
}

# Legalize the new clock buffers
# Legalization moves pad cells and clones, so the slew repair runs once more
# on the legal placement.
global_connect
detailed_placement
estimate_parasitics -placement
repair_tree_slew
detailed_placement

# Hold the tree in place
# Timing repair adds thousands of hold buffers, and their legalization would
# move pad cells up to 20 um apart and double the delay of a chain.
foreach clock {core_clk cfg_clk} {
    foreach inst [tree_cells_below [root_net $clock]] {
        $inst setPlacementStatus FIRM
    }
}

# Read the constraints again on the final tree
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Order the scan chains by the tree's clock arrivals
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair slew and capacitance
# The gate copies share their original's enable and test-enable nets, which
# therefore reach every leaf cluster of the gate and must be buffered ahead of
# timing repair. The tree is FIRM and its nets are clock nets, so
# repair_design leaves it alone. Routed wires come out slower than this
# estimate, so the repair aims 15% under the slew limit and 10% under the
# capacitance limit. The placement stage's repair keeps the platform's
# margins.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10
repair_design_helper
unset ::env(SLEW_MARGIN) ::env(CAP_MARGIN)

# Repair timing
repair_timing_helper

# Let repair cells into the pass-through fences
# The stage registers already sit in their rows, and the hold buffers of the
# port paths must sit beside them. With exclusive fences the rows next to them
# overflow and legalization fails. Inclusive fences keep the registers inside
# and let other cells use the free sites.
foreach region [$block getRegions] {
    $region setRegionType INCLUSIVE
}
puts "post_cts: [llength [$block getRegions]] fences made inclusive"

# Legalize, and let the hold buffers move further where they leave no room
# The hold buffers of the south inputs under the memory columns have only
# the fence rows there, so they may move past the memories (up to 108 um
# across and 108 um up) while the tree stays where it was balanced. The tree
# is freed only if that fails too.
set displacement {2000 400}
if {[catch {detailed_placement} message]} {
    puts "post_cts: legalization failed with the default displacement ($message), so hold buffers may move further"
    if {[catch {detailed_placement -max_displacement $displacement} message]} {
        puts "post_cts: legalization failed with the tree fixed ($message), so the tree may move"
        foreach clock {core_clk cfg_clk} {
            foreach inst [tree_cells_below [root_net $clock]] {
                $inst setPlacementStatus PLACED
            }
        }
        if {[catch {detailed_placement -max_displacement $displacement} message]} {
            write_db $::env(RESULTS_DIR)/4_1_cts_failed.odb
            error "post_cts: legalization failed with the tree free ($message)"
        }
        estimate_parasitics -placement
        repair_tree_slew
        detailed_placement -max_displacement $displacement
    }
}
