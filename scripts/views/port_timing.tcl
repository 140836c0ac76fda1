# Port timing of the block or of its model

set corner $::env(CORNER)
set subject $::env(SUBJECT)
set tag "port_timing $subject $corner"
set picoseconds 1e12

# Read the libraries and the netlist
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)

    # Count the drivers without parasitics
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "the parasitic annotation report could not be read"
    }
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    puts "$tag: $::env(SPEF) read, $unannotated unannotated and [expr {[info exists partial] ? $partial : 0}] partially annotated drivers"
}
foreach file $::env(SDC_FILES) {
    read_sdc $file
}

# Time every port from and to a clock edge at the pin
# Uncertainty and port delays are zero, so each figure is the arc that the
# model should carry. The ports on cfg_clk are the AXI4-Lite ports and
# cfg_rst_n, as in constraints/func.sdc.
set_clock_uncertainty 0 [all_clocks]
set held {}
foreach port [get_ports {test_mode scan_enable}] {
    lappend held [get_full_name $port]
}
set inputs {}
foreach port [get_ports * -filter "direction==input"] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk} || $name in $held} continue
    lappend inputs $port
    set clock [expr {[string match axil_* $name] || $name eq "cfg_rst_n" ? "cfg_clk" : "core_clk"}]
    set_input_delay 0 -clock $clock $port
}
set outputs [get_ports * -filter "direction==output"]
foreach port $outputs {
    set name [get_full_name $port]
    set clock [expr {[string match axil_* $name] ? "cfg_clk" : "core_clk"}]
    set_output_delay 0 -clock $clock $port
}
set_load 5 $outputs
group_path -name from_inputs -from $inputs
puts "$tag: [llength $inputs] inputs, [llength $outputs] outputs"

proc ps {seconds} {
    return [format %.2f [expr {$seconds * $::picoseconds}]]
}

# Return a path's delay from its start point in seconds
# The path end's data arrival counts from time zero, so it holds the launching
# edge where that is not the clock's first (943 ps for a core_clk input into a
# cfg_clk register). Both delays are read from the path itself, which times
# the edge in the clock's first period.
proc start_delay {path_end} {
    set path [$path_end path]
    return [expr {[$path arrival] - [[$path start_path] arrival]}]
}

# Return a path's delay from its launching clock edge in seconds
# Only the path's tag names that edge (core_clk ^).
proc clock_delay {path_end} {
    set path [$path_end path]
    if {![regexp { (\S+) ([\^v]) clk_src } [$path tag] -> clock edge]} {
        error "no launching clock edge in path tag [$path tag]"
    }
    set edge_time [[get_clocks $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    return [expr {[$path arrival] - $edge_time}]
}

set table [open $::env(OUT) w]
puts $table "kind\tport\tvalue_ps\tother\tregister\tlatency_ps"

# Check arcs and combinational arcs of each input
set count 0
foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
        set worst ""
        set worst_output ""
        foreach path_end [find_timing_paths -from $port -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set delay [start_delay $path_end]
            if {[$path_end is_output_delay]} {
                if {$side eq "max" && ($worst_output eq "" || $delay > [lindex $worst_output 0])} {
                    set worst_output [list $delay [get_full_name [get_property $path_end endpoint]]]
                }
                continue
            }
            if {![$path_end is_check]} continue
            set latency [$path_end target_clk_delay]
            if {$side eq "max"} {
                set value [expr {$delay - $latency + [$path_end margin]}]
            } else {
                set value [expr {$latency - $delay + [$path_end margin]}]
            }
            if {$worst eq "" || $value > [lindex $worst 0]} {
                set worst [list $value [get_name [get_property $path_end endpoint_clock]] \
                    [get_full_name [get_property $path_end endpoint]] $latency]
            }
        }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        if {$worst ne ""} {
            lassign $worst value clock register latency
            puts $table "$kind\t$name\t[ps $value]\t$clock\t$register\t[ps $latency]"
        }
        if {$worst_output ne ""} {
            lassign $worst_output value output
            puts $table "combinational\t$name\t[ps $value]\t$output\t\t"
        }
    }
    if {[incr count] % 200 == 0} {
        puts "$tag: $count of [llength $inputs] inputs timed"
    }
}

# Clock-to-output arcs of each output, latest and earliest
# The launching register's clock arrival is left out: reading a pin's
# arrival property between these searches crashed the timer.
foreach port $outputs {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
            # Leave out paths that start at an input port
            set start [get_property $path_end startpoint]
            if {[string first / [get_full_name $start]] < 0} continue
            set delay [clock_delay $path_end]
            set kind [expr {$side eq "max" ? "clock_to_output" : "clock_to_output_min"}]
            puts $table "$kind\t$name\t[ps $delay]\t[get_name [get_property $path_end startpoint_clock]]\t[get_full_name $start]\t"
        }
    }
}
close $table
puts "$tag: wrote $::env(OUT)"
