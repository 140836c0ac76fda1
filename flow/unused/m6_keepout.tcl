# M6 blockages at the memory grid's via-stack pads
# Outside the build: this code is not sourced by any stage of the committed
# flow. At commit 3637bd1 it is part of flow/pre_route.tcl, ahead of the
# global route of the route stage and of the ECO round (README, "Scripts
# outside the build"). It expects an open database with the power grid.

# Keep signal wires clear of the memory grid's M6 landings
# Over the memories M6 is the only horizontal signal layer, and the via
# stacks of the memory grid land on it with pads 0.51 um long and 0.054 um
# wide, which need the wide-metal spacing of 0.072 um. The detailed router
# leaves spacing violations between signal wires and these pads where M6 is
# full over a memory. An M6 blockage 0.08 um beyond each pad keeps the wires
# a track further off, and the global router counts it as used capacity.
# The blockage's design-rule width is the layer's minimum, because the router
# otherwise asks the wide-metal spacing of wires beside the blockage itself
# and reports those as violations.
# The core grid's stacks, whose M6 pads are 0.17 um long, are left alone.
# The ECO stage sources this file again, so the blockages are made once.
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block memory_m6_keepout] eq "NULL"} {
    set dbu [$block getDbUnitsPerMicron]
    set m6 [[[ord::get_db] getTech] findLayer M6]
    set margin [expr {round(0.08 * $dbu)}]
    set halo [expr {round(2.5 * $dbu)}]
    set pad_length [expr {round(0.25 * $dbu)}]
    set min_width [$m6 getWidth]
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories [$inst getBBox]
        }
    }
    set keepouts 0
    set made {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] via_x via_y
                set over_memory 0
                foreach box $memories {
                    if {$via_x > [$box xMin] - $halo && $via_x < [$box xMax] + $halo &&
                            $via_y > [$box yMin] - $halo && $via_y < [$box yMax] + $halo} {
                        set over_memory 1
                        break
                    }
                }
                if {!$over_memory} continue
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] ne $m6 || [$shape xMax] - [$shape xMin] < $pad_length} continue
                    set rect [list [expr {$via_x + [$shape xMin] - $margin}] [expr {$via_y + [$shape yMin] - $margin}] \
                        [expr {$via_x + [$shape xMax] + $margin}] [expr {$via_y + [$shape yMax] + $margin}]]
                    if {[dict exists $made $rect]} continue
                    dict set made $rect 1
                    set blockage [odb::dbObstruction_create $block $m6 {*}$rect]
                    $blockage setEffectiveWidth $min_width
                    incr keepouts
                }
            }
        }
    }
    if {!$keepouts} {
        error "pre_route: no M6 landing of the memory grid found over a memory"
    }
    odb::dbBoolProperty_create $block memory_m6_keepout 1
    puts "pre_route: $keepouts M6 blockages around the pads of the memory grid's via stacks"
}
