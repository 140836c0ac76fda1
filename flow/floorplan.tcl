# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Add up cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the starting utilization
# The die keeps 4 rows (1.08 um) around the core for pin access, and the
# die, not the core, has the 1.6:1 outline.
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set ratio $::env(DIE_ASPECT_RATIO)
set margin [expr {4 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
    puts "Outline: DIE_AREA and CORE_AREA are fixed by the configuration"
} else {
    # Solve (ratio * H - 2m) * (H - 2m) = core area for the die height H
    set a $ratio
    set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
    set c [expr {4.0 * $margin * $margin - $core_target}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_width [expr {round(($ratio * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
    set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
    set core_x0 $margin
    set core_y0 $margin
    set core_x1 [expr {$margin + $core_width}]
    set core_y1 [expr {$margin + $core_height}]
    set die_x1 [expr {$core_x1 + $margin}]
    set die_y1 [expr {$core_y1 + $margin}]
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
}

# Report the derivation
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set summary [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_target_um2 %.1f\ndie_area %s\ncore_area %s\ncore_um2 %.1f\nutilization_pct %.2f\n" \
    $cell_area $macro_area $core_target $::env(DIE_AREA) $::env(CORE_AREA) $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "Outline from the synthesized netlist:\n$summary"
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts -nonewline $report $summary
close $report
