# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Track grids of the pin layers (platform make_tracks)
# ORFS sources this file inside a procedure, so the procedures below share
# these values through the global namespace.
set ::pin_track(M4) {0.012 0.048}
set ::pin_track(M5) {0.012 0.048}
set ::pin_track(M6) {0.016 0.064}
set ::pin_length 0.192

# Round a coordinate to the nearest track of a layer
proc on_track {layer value} {
    lassign $::pin_track($layer) offset pitch
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Return a die or core edge in um
proc edge_um {box side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$box $side]) / $dbu}]
}

# Expand port names into bits in bit order
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend found [list -1 $bterm_name]
            } elseif {[string first "$name\[" $bterm_name] == 0 && [regexp {\[(\d+)\]$} $bterm_name -> index]} {
                lappend found [list $index $bterm_name]
            }
        }
        if {![llength $found]} {
            error "pins.tcl: no port $name"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# Place a list of pins up a west or east edge from y, one every pitch
# Pins go on M4 where the pitch leaves room, else alternately on M4 and M6.
proc place_column {bits edge y pitch} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {$edge eq "west" ? 0.0 : [edge_um $die xMax]}]
    set alternate [expr {$pitch < 2 * [lindex $::pin_track(M4) 1]}]
    set index 0
    foreach bit $bits {
        set layer [expr {$alternate && $index % 2 ? "M6" : "M4"}]
        place_pin -pin_name $bit -layer $layer -location [list $x [on_track $layer $y]] \
            -pin_size [list $::pin_length 0.024] -force_to_die_boundary
        set y [expr {$y + $pitch}]
        incr index
    }
}

# Place a list of pins along the north or south edge from x on M5
proc place_row {bits edge x pitch} {
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "south" ? 0.0 : [edge_um $die yMax]}]
    foreach bit $bits {
        place_pin -pin_name $bit -layer M5 -location [list [on_track M5 $x] $y] \
            -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Lay out groups up a side edge with the main group centred on the core
# Groups are kept in order with a gap between them. The widest pitch (in M4
# tracks) that still centres the main group is used, else the widest that
# fits the edge.
proc place_side {edge groups main} {
    set core [[ord::get_db_block] getCoreArea]
    set gap 1.0
    set low [expr {[edge_um $core yMin] + 0.5}]
    set high [expr {[edge_um $core yMax] - 0.5}]
    set count 0
    set before 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
        if {$i < $main} {
            incr before [llength [lindex $groups $i]]
        }
        incr count [llength [lindex $groups $i]]
    }
    set gaps [expr {$gap * ([llength $groups] - 1)}]
    set main_count [llength [lindex $groups $main]]
    set chosen ""
    foreach tracks {4 3 2 1} {
        set pitch [expr {$tracks * [lindex $::pin_track(M4) 1]}]
        set length [expr {$count * $pitch + $gaps}]
        if {$length > $high - $low} continue
        set start [expr {($low + $high) / 2.0 - ($before + $main_count / 2.0) * $pitch - $gap * $main}]
        if {$chosen eq ""} {
            set chosen [list $pitch [expr {min(max($start, $low), $high - $length)}]]
        }
        if {$start >= $low && $start + $length <= $high} {
            set chosen [list $pitch $start]
            break
        }
    }
    if {$chosen eq ""} {
        error "pins.tcl: $count pins do not fit the $edge edge"
    }
    lassign $chosen pitch y
    puts "Pins: $count on the $edge edge at [format %.3f $pitch] um from y [format %.2f $y]"
    foreach group $groups {
        place_column $group $edge $y $pitch
        set y [expr {$y + [llength $group] * $pitch + $gap}]
    }
}

# West edge: test and scan, ingress, clocks and resets, control, key
set scan_test [port_bits {scan_in test_mode scan_enable}]
# The core reset sits beside in_ready, because in_ready is gated by it
# through one gate and the two port budgets leave 65 ps for that path.
set ingress [port_bits {in_valid core_rst_n in_ready in_fence in_req_id in_domain in_byte_en in_addr in_data}]
set clocks_resets [port_bits {core_clk cfg_clk cfg_rst_n}]
set control [port_bits {axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb
    axil_bvalid axil_bready axil_bresp axil_arvalid axil_arready axil_araddr axil_rvalid axil_rready axil_rdata axil_rresp}]
set key [port_bits {key_load key_value}]
place_side west [list $scan_test $ingress $clocks_resets $control $key] 1

# East edge: scan out, egress
set scan_outputs [port_bits {scan_out}]
set egress [port_bits {out_valid out_ready out_last out_domain out_addr out_mask out_tag out_data}]
place_side east [list $scan_outputs $egress] 1

# South and north edges: pass-through bit i at one x on both
set rr_in [port_bits {noc_rr_in_data noc_rr_in_ctrl}]
set rr_out [port_bits {noc_rr_out_data noc_rr_out_ctrl}]
set m5_pitch [lindex $::pin_track(M5) 1]
set rr_pitch [expr {floor(($core_x1 - $core_x0) / [llength $rr_in] / $m5_pitch) * $m5_pitch}]
set rr_x [expr {($core_x0 + $core_x1) / 2.0 - ([llength $rr_in] - 1) * $rr_pitch / 2.0}]
puts "Pins: [llength $rr_in] on the south and north edges at [format %.3f $rr_pitch] um from x [format %.2f $rr_x]"
place_row $rr_in south $rr_x $rr_pitch
place_row $rr_out north $rr_x $rr_pitch

# Keep every pin where it is
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
