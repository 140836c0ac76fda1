# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Find one macro by its instance path
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Place a macro with its lower left corner near x, y
# x goes to the site grid of the rows. y moves up, down or to the nearest
# place where the macro's signal pins, all on M4 at one edge, fall on M4
# tracks (offset 0.012, pitch 0.048). The pins face west in R0 and MX and
# east in MY and R180.
proc place_on_grid {inst x y orientation snap} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$orientation in {MX R180}} {
        set pin_y [expr {$height - $pin_y}]
    }
    set x [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
    set tracks [expr {($y + $pin_y - 0.012) / 0.048}]
    set tracks [expr {$snap eq "up" ? ceil($tracks) : $snap eq "down" ? floor($tracks) : round($tracks)}]
    set y [expr {$tracks * 0.048 + 0.012 - $pin_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-32s %-22s at %8.3f %8.3f %s" [$inst getName] [$master getName] $x $y $orientation]
}

# Keep macros 4 um from the north and south edges
# Each pass-through stage takes about four rows along those edges, which
# then run unbroken under the macros' halos.
set edge_keepout 4.0

# Stack the table ways about 18 um in from the west edge
# The strip west of the column holds the S0 to S2 logic at the ingress pins
# and the hold buffers on the table inputs. The channel between the ways at
# mid-height carries the beat path east. Way 0 is mirrored so that the read
# data pins of both ways face the channel, where the tag compare sits.
set table_x [expr {$core_x0 + 18.0}]
set way0 [find_macro u_owner/u_table_way0/*]
set way1 [find_macro u_owner/u_table_way1/*]
set table_height [expr {double([[$way1 getMaster] getHeight]) / $dbu}]
place_on_grid $way0 $table_x [expr {$core_y0 + $edge_keepout}] MX up
place_on_grid $way1 $table_x [expr {$core_y1 - $edge_keepout - $table_height}] R0 down

# Set the line memories in two columns between 0.2 W and 0.42 W
# Every line memory faces east, toward the engines that load the 320-bit read
# bus. Only the beat's write bus then crosses the west column, and the read
# bus of the west column leaves east through the wide gap in the middle of the
# east column. With the pins facing west, the read bus and the write bus to
# the east column would share the two gaps of the west column, which the
# detailed route cannot clear. The channel between the columns, at least
# 10 um, holds the write and mask logic at the west column's pins.
set line_width [expr {double([[[find_macro u_combine/u_line_mask/*] getMaster] getWidth]) / $dbu}]
set line_height [expr {double([[[find_macro u_combine/u_line_mask/*] getMaster] getHeight]) / $dbu}]
set band_x0 [expr {$core_x0 + 0.2 * $core_width}]
set band [expr {0.22 * $core_width}]
set column_gap [expr {max(10.0, ($band - 2 * $line_width) / 2.0)}]
set west_x [expr {$band_x0 + max(0.0, $band - 2 * $line_width - $column_gap)}]
set east_x [expr {$west_x + $line_width + $column_gap}]
set bottom_y [expr {$core_y0 + $edge_keepout}]
set top_y [expr {$core_y1 - $edge_keepout - $line_height}]
set middle_y [expr {($core_y0 + $core_y1 - $line_height) / 2.0}]
place_on_grid [find_macro u_combine/u_line_data0/*] $west_x $bottom_y MY up
place_on_grid [find_macro u_combine/u_line_mask/*] $west_x $middle_y MY nearest
place_on_grid [find_macro u_combine/u_line_data1/*] $west_x $top_y MY down
place_on_grid [find_macro u_combine/u_line_data2/*] $east_x $bottom_y MY up
place_on_grid [find_macro u_combine/u_line_data3/*] $east_x $top_y MY down
