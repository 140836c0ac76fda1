# Placed-database checks for CI

# Read the placed design and the functional constraints
# Usage: openroad -exit scripts/check_placed.tcl with DB, SDC and OUT in the environment.
set out $::env(OUT)
file mkdir $out
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $libdir/*LVT_SS*.lib* $libdir/*SLVT_SS*.lib* $libdir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz] {
    if {![string match *FAKE* $lib]} {
        read_liberty $lib
    }
}
read_liberty $libdir/fakeram_256x64.lib
read_liberty $libdir/fakeregfile_64x64.lib
read_db $::env(DB)
set failures 0

# Read the SDC and keep what it warned about
# A get_ports or get_pins that matches nothing makes the timer warn, so every
# warning of read_sdc counts as a constraint that matches nothing.
set sdc_log $out/read_sdc.log
tee -quiet -file $sdc_log [list read_sdc $::env(SDC)]
set stream [open $sdc_log]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} [read $stream]]
close $stream
if {$unmatched} {
    puts "FAIL sdc: $unmatched warnings while reading the constraints (see $sdc_log)"
    incr failures
} else {
    puts "PASS sdc: every constraint matches"
}

# Look for unconstrained endpoints
set setup_log $out/check_setup.log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_log
set stream [open $setup_log]
set setup_text [read $stream]
close $stream
if {[string trim $setup_text] ne ""} {
    puts "FAIL constrained: check_setup reports problems (see $setup_log)"
    puts [join [lrange [split $setup_text "\n"] 0 9] "\n"]
    incr failures
} else {
    puts "PASS constrained: no unconstrained endpoint, unclocked register or loop"
}

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 7} {
    puts "FAIL macros: [llength $macros] macros, 7 expected"
    incr failures
}
set macro_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        puts "  [$inst getName] is not fixed"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "  [$inst getName] lies outside the core"
        incr macro_faults
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "  [$inst getName] overlaps [$other getName]"
            incr macro_faults
        }
    }
}
if {$macro_faults} {
    puts "FAIL macros: $macro_faults faults"
    incr failures
} else {
    puts "PASS macros: [llength $macros] fixed, inside the core, without overlap"
}

# Check that every supply pin is on a supply net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$floating < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
            incr floating
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        puts "  supply net $name is missing"
        incr floating
    }
}
if {$floating} {
    puts "FAIL supply: $floating unconnected supply pins or missing nets"
    incr failures
} else {
    puts "PASS supply: every supply pin is on VDD or VSS"
}

if {$failures} {
    puts "check_placed: FAIL ($failures checks)"
    exit 1
}
puts "check_placed: PASS"
