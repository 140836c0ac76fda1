# Aging derate check at the slow corner

# Take the inputs from the environment
# Usage: openroad -no_init -exit scripts/check_aging_derate.tcl with MODE (func
# or shift), and optionally DB, SPEF, SDC, SDC_ROOT (the folder from which
# the SDC is read, the project root by default), PATHS, OUT and PARASITICS.
set root [file normalize [file dirname [info script]]/..]
cd $root
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set mode [setting MODE func]
set db_file [file normalize [setting DB build/norma_wcb/final.odb]]
set spef_file [file normalize [setting SPEF build/norma_wcb/results/asap7/norma_wcb/base/6_final.spef]]
set sdc_root [file normalize [setting SDC_ROOT $root]]
set sdc_file [setting SDC constraints/$mode.sdc]
set path_count [setting PATHS 3]
set out [file normalize [setting OUT build/checks/aging_derate]]
set parasitics [setting PARASITICS [expr {[file exists $spef_file] ? "spef" : "extract"}]]

# Set the expected derates
# At the slow corner cells carry 5% on-chip variation plus 5% aging late,
# nets 5% both ways, and the typical-only memory views 10% both ways with
# the aging on top late (1.10 x 1.05).
set expected {
    max,cell 1.10 max,net 1.05 max,macro 1.155
    min,cell 0.95 min,net 0.95 min,macro 0.90
}
# Arcs under 1 ps are left out, because the timer keeps arrivals in single
# precision and their difference is then too coarse for the ratio.
set tolerance 0.002
set shortest_ps 1.0

proc fail {message} {
    puts "check_aging_derate: FAIL $::mode slow: $message"
    exit 1
}

puts "check_aging_derate: $mode at the slow corner, database $db_file, constraints $sdc_root/$sdc_file, parasitics $parasitics"
if {![file exists $db_file]} {
    fail "$db_file does not exist"
}
if {![file exists $sdc_root/$sdc_file]} {
    fail "$sdc_root/$sdc_file does not exist"
}

# Read the slow libraries and the design
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob -nocomplain $libdir/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
    $libdir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* \
    $libdir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
lappend libs $libdir/fakeram_256x64.lib $libdir/fakeregfile_64x64.lib
foreach lib $libs {
    if {![string match *FAKE* $lib]} {
        read_liberty $lib
    }
}
read_db $db_file

# Read or make the parasitics
set block [ord::get_db_block]
switch -- $parasitics {
    spef {
        if {![file exists $spef_file]} {
            fail "$spef_file does not exist"
        }
        read_spef $spef_file
    }
    extract {
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                incr routed
            }
        }
        if {$routed == 0} {
            fail "$db_file has no routed wires to extract"
        }
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    }
    placement {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        puts "check_aging_derate: placement estimate of the wires"
    }
    default {
        fail "unknown parasitics source $parasitics"
    }
}

# Read the mode's constraints in the slow role
set ::env(TIMING_ROLE) slow
set ::clock_tree_built 1
cd $sdc_root
if {[catch {read_sdc $sdc_file} message]} {
    fail "reading $sdc_file: $message"
}
cd $root

# Read one path report as {pin instance cell delay edge} points
# The launch clock path and the data path up to the data arrival time are
# read. The first point is the clock port, whose delay is the drive of the
# port, not an arc of the design. The edge is ^ or v.
proc path_points {args} {
    sta::redirect_string_begin
    set status [catch {report_checks {*}$args -format full_clock_expanded -fields {input_pins} -digits 6} message]
    set report [sta::redirect_string_end]
    if {$status} {
        fail "report_checks $args: $message"
    }
    set points {}
    foreach line [split $report "\n"] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$} $line -> delay edge pin cell]} {
            set slash [string last "/" $pin]
            set instance [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
            lappend points [list $pin $instance $cell $delay $edge]
        }
    }
    return $points
}

proc arc_kind {previous point} {
    lassign $previous previous_pin previous_instance
    lassign $point pin instance cell
    if {$instance ne "" && $instance eq $previous_instance} {
        if {[string match fake* $cell]} {
            return macro
        }
        return cell
    }
    return net
}

# Pick register-to-register paths
# The worst paths of each clock are taken, and one more from the memories
# for each side, so that the memories' own derate is read too. Each search
# frees the path ends of the one before, so their pins are kept at once.
proc register_paths {side from to count} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -from $from -to $to -group_path_count $count] {
        set pins [lreverse [[$path_end path] pins]]
        set first ""
        foreach pin $pins {
            if {[get_property $pin is_register_clock]} {
                set first $pin
                break
            }
        }
        if {$first eq ""} continue
        set index [lsearch -exact $pins $first]
        lappend found [list $side $first [lrange $pins [expr {$index + 1}] end-1] [lindex $pins end]]
    }
    return $found
}
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set macro_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "is_register_clock==1"]
if {[llength $macro_clocks] == 0} {
    fail "no memory clock pin found"
}
set paths {}
foreach side {max min} {
    lappend paths {*}[register_paths $side $starts $ends $path_count]
    lappend paths {*}[register_paths $side $macro_clocks $ends 1]
}
if {[llength $paths] == 0} {
    fail "no register-to-register path found"
}
puts "check_aging_derate: [llength $paths] register-to-register paths"

# Report each path with the derates of the constraints
set derated {}
foreach path $paths {
    lassign $path side first through last
    set through_args {}
    foreach pin $through {
        lappend through_args -through $pin
    }
    lappend derated [path_points -path_delay $side -from $first {*}$through_args -to $last]
}

# Report the same paths without derates
# Each pin of the data path keeps the edge that the derated path gave it,
# since without derates the worst path between the same pins can take the
# other edge through a gate, whose delay then differs for that reason alone.
proc edge_args {points through last} {
    set edges {}
    foreach point $points {
        dict set edges [lindex $point 0] [lindex $point 4]
    }
    set result {}
    foreach pin [concat $through [list $last]] {
        set name [get_full_name $pin]
        if {![dict exists $edges $name]} {
            fail "the derated path does not pass $name"
        }
        set word [expr {$pin eq $last ? "to" : "through"}]
        lappend result -[expr {[dict get $edges $name] eq "^" ? "rise" : "fall"}]_$word $pin
    }
    return $result
}
unset_timing_derate
set checked {}
set ratios {}
set faults 0
file mkdir $out
set stream [open $out/${mode}_arcs.tsv w]
puts $stream "side\tkind\tpin\tderated_ps\tunderated_ps\tratio"
foreach path $paths points $derated {
    lassign $path side first through last
    set through_args {}
    foreach pin $through {
        lappend through_args -through $pin
    }
    set plain [path_points -path_delay $side -from $first {*}[edge_args $points $through $last]]
    if {[llength $points] < 3 || [llength $points] != [llength $plain]} {
        fail "path to [get_full_name $last] reads [llength $points] points with derates and [llength $plain] without"
    }
    for {set i 1} {$i < [llength $points]} {incr i} {
        set point [lindex $points $i]
        lassign $point pin instance cell delay edge
        lassign [lindex $plain $i] plain_pin plain_instance plain_cell plain_delay plain_edge
        if {$plain_pin ne $pin || $plain_edge ne $edge} {
            fail "path to [get_full_name $last] passes $pin $edge with derates and $plain_pin $plain_edge without"
        }
        if {$plain_delay < $shortest_ps} continue
        set kind [arc_kind [lindex $points [expr {$i - 1}]] $point]
        set ratio [expr {$delay / $plain_delay}]
        set key $side,$kind
        dict lappend ratios $key $ratio
        puts $stream [format "%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $side $kind $pin $delay $plain_delay $ratio]
        if {abs($ratio - [dict get $expected $key]) > $tolerance} {
            if {$faults < 10} {
                puts [format "  %s %s arc to %s: %.4f ps against %.4f ps underated, ratio %.4f, expected %.3f" \
                    $side $kind $pin $delay $plain_delay $ratio [dict get $expected $key]]
            }
            incr faults
        }
    }
}
close $stream

# Report the derates found
puts "check_aging_derate: derates read from the timer ($mode, slow corner, arcs in $out/${mode}_arcs.tsv)"
puts [format "  %-5s %-6s %6s %9s %9s %9s" side kind arcs lowest highest expected]
set missing {}
foreach key {max,cell max,net max,macro min,cell min,net min,macro} {
    lassign [split $key ,] side kind
    if {![dict exists $ratios $key]} {
        puts [format "  %-5s %-6s %6d %9s %9s %9.3f" $side $kind 0 - - [dict get $expected $key]]
        lappend missing $key
        continue
    }
    set values [dict get $ratios $key]
    puts [format "  %-5s %-6s %6d %9.4f %9.4f %9.3f" $side $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $expected $key]]
}
if {[llength $missing]} {
    fail "no arc of kind [join $missing {, }] on the paths read"
}
if {$faults} {
    fail "$faults arcs do not carry the expected derate"
}
set late [dict get $ratios max,cell]
puts [format "check_aging_derate: PASS %s slow: late cell derate %.4f on %d arcs, early cell %.4f, nets %.4f and %.4f" \
    $mode [lindex $late 0] [llength $late] [lindex [dict get $ratios min,cell] 0] \
    [lindex [dict get $ratios max,net] 0] [lindex [dict get $ratios min,net] 0]]
