# Pass-through register rows

# Fence a stage into rows along a core edge
# The rows are sized for the stage at 55% fill, so that the scan flip-flops
# (1.35 um against 1.08 um) still fit. They must end below the macro halos,
# 4 um minus 2 um from the edge.
proc fence_stage {name members edge} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row [expr {round(0.27 * $dbu)}]
    set rows [expr {int(ceil(double($width) / (0.55 * ([$core xMax] - [$core xMin]))))}]
    set rows_free [expr {int((4.0 - $::env(MACRO_ROWS_HALO_Y)) * $dbu / $row)}]
    if {$rows > $rows_free} {
        error "regions.tcl: $name needs $rows rows, $rows_free fit below the macros"
    }
    if {$edge eq "south"} {
        set y0 [$core yMin]
        set y1 [expr {$y0 + $rows * $row}]
    } else {
        set y1 [$core yMax]
        set y0 [expr {$y1 - $rows * $row}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "Region $name: [llength $members] cells in $rows rows along the $edge edge"
}

# Find the pass-through registers
# Stage 2 drives the block's outputs, so synthesis may name its flip-flops
# after the module's output ports. Every flip-flop of u_passthrough that is
# not in stage 1 is therefore taken as stage 2.
set stage1 {}
set stage2 {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match u_passthrough/* $name] || ![[$inst getMaster] isSequential]} continue
    if {[string match u_passthrough/stage1_* $name]} {
        lappend stage1 $inst
    } else {
        lappend stage2 $inst
    }
}
if {![llength $stage1] || [llength $stage1] != [llength $stage2]} {
    error "regions.tcl: [llength $stage1] stage 1 and [llength $stage2] stage 2 registers in u_passthrough"
}

# Stage 1 under the south pins, stage 2 under the north pins
fence_stage passthrough_stage1 $stage1 south
fence_stage passthrough_stage2 $stage2 north
