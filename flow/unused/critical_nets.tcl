# Outside the build: this file is not sourced by any stage of the committed
# flow. It runs as part of the route and ECO stages at commit 3637bd1
# (flow/pre_detail_route.tcl, flow/eco.tcl and flow/route.mk there), whose
# clean checkout ended its ECO route with 6 shorts (README, "Scripts outside
# the build").

# Spacing rule for the nets of the worst setup paths

# The routed wires of the nets on the failing setup paths of u_combine carry
# about 1.4 times the placement estimate's capacitance, against 1.1 to 1.2
# times for other nets of their length, because they run in the busiest rows
# between neighbours on both sides. Most of a minimum-spaced wire's
# capacitance on M2 to M7 is to its neighbours, so a rule of double spacing
# on these nets takes off much of what the route adds to them. The rule
# keeps the default widths, so that every pin and via stays as it is.
# The global router does not see the rule: flow/pre_detail_route.tcl and the
# ECO stage assign it after the global route, as the trunk rule is.

set block [ord::get_db_block]
if {[$block findNonDefaultRule critical_signal] eq "NULL"} {
    create_ndr -name critical_signal \
        -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
        -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
}

# Names of the signal nets on the worst setup paths
# The worst path to each endpoint below slack_ps (ps, functional mode, slow
# corner) is walked, worst endpoint first, and the net of each driver pin on
# it is taken until limit nets are chosen. Clock nets, nets with a rule and
# nets whose pins span less than min_span_um are left out: on a short net the
# pins and vias carry most of the capacitance, not the wire.
proc critical_net_names {slack_ps limit min_span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_case_analysis 0 [get_ports {test_mode scan_enable}]
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $slack_ps \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set chosen {}
    set endpoints 0
    foreach path $paths {
        if {[dict size $chosen] >= $limit} break
        incr endpoints
        foreach point [get_property $path points] {
            set iterm [$block findITerm [get_full_name [get_property $point pin]]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $chosen [$net getName]] ||
                    [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
            set box [$net getTermBBox]
            if {[$box dx] + [$box dy] < $min_span_um * $dbu} continue
            dict set chosen [$net getName] 1
        }
    }
    unset_case_analysis [get_ports {test_mode scan_enable}]
    puts [format "critical_nets: %d nets on the worst paths to %d of %d endpoints below %.1f ps" \
        [dict size $chosen] $endpoints [llength $paths] $slack_ps]
    return [dict keys $chosen]
}

# Give the rule to the named nets
proc assign_critical_rule {names} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule critical_signal]
    set assigned 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $net setNonDefaultRule $rule
        incr assigned
    }
    puts "critical_nets: rule critical_signal on $assigned nets"
    return $assigned
}
