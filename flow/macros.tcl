# Macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set side [expr {double([$die dx]) / $units}]
set half [expr {$side / 2}]
set margin [expr {double([$core xMin] - [$die xMin]) / $units}]

# Spacing between macros, in um
# A pair faces one pin channel, wide enough for both pin buses and about
# five hold buffers on each input. Backs of neighbouring pairs sit one
# halo apart on each side, which leaves no row between them.
set halo 2.0
set channel 12.0
set back_gap 4.0
set row_gap 14.0
set acc_row_gap 8.0
set result_strip 12.0

# Snap y to the M4 tracks, so that every pin of a macro lies on one
# Positions measured from the core's north edge round down, those from its
# south edge round up, so every macro stays inside the core.
proc snap {value step direction} {
    if {$direction eq "up"} {
        return [expr {int(ceil($value / $step - 1e-6)) * $step}]
    }
    return [expr {int(floor($value / $step + 1e-6)) * $step}]
}

# M5 tracks, in um
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [expr {double([lindex $m5_tracks 0]) / $units}]
set m5_pitch [expr {double([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / $units}]

# Find the macros by master and instance name
set a_banks {}
set b_banks {}
set acc_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {u_operand_buffers\W+u_([ab])([01])_bank([0-3])\W+u_macro$} $name -> matrix buffer bank]} {
        lappend ${matrix}_banks [list $inst $buffer $bank]
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_acc_banks\W+u_acc_bank([0-7])\W+u_macro$} $name -> bank]} {
        lappend acc_banks [list $inst [expr {$bank / 4}] [expr {$bank % 4}]]
    }
}
foreach {group count} {a_banks 8 b_banks 8 acc_banks 8} {
    if {[llength [set $group]] != $count} {
        utl::error FLW 910 "Found [llength [set $group]] of the $count macros of $group."
    }
}

# Macro sizes, in um
set ram [[ord::get_db] findMaster fakeram_256x64]
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width [expr {double([$ram getWidth]) / $units}]
set ram_height [expr {double([$ram getHeight]) / $units}]
set regfile_width [expr {double([$regfile getWidth]) / $units}]
set regfile_height [expr {double([$regfile getHeight]) / $units}]
set bank_block_width [expr {4 * $ram_width + 2 * $channel + $back_gap}]
set acc_block_width [expr {4 * $regfile_width + 2 * $channel + $back_gap}]

# Place one bank of a mirrored pair
# Member 0 is flipped (MY) so that its pins face the channel on its right,
# member 1 stays R0 with its pins on the channel's far side. The pin edge
# stands 10 nm inside an M5 track, so that no track runs over the pin
# column: the router then reaches each pin from the channel and keeps its
# vias off the macro's own M4 supply stripes, which start 48 nm in. Blocks
# flush with a core edge stand one M5 pitch back to leave room for this.
proc place_pair_member {inst member pair_x y width channel rounding m5_origin m5_pitch} {
    if {$member == 0} {
        set edge [expr {$pair_x + $width}]
        set edge [expr {$m5_origin + floor(($edge - $m5_origin) / $m5_pitch) * $m5_pitch - 0.010}]
        set x [expr {$edge - $width}]
        set orient MY
    } else {
        set edge [expr {$pair_x + $width + $channel}]
        set edge [expr {$m5_origin + floor(($edge - $m5_origin) / $m5_pitch) * $m5_pitch + 0.010}]
        set x $edge
        set orient R0
    }
    set x [format %.3f $x]
    set y [format %.3f [snap $y 0.048 $rounding]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list [$inst getName] $x $y $orient]
}
set placed {}

# Place the A banks in the west arm
# Bank k of both buffers shares pair k, two pairs to a row, flush with the
# arm's north and east edges; the operand registers take the south end.
set west_x [expr {$half - $margin - $bank_block_width - $m5_pitch}]
set top_y [expr {$side - $margin - $ram_height}]
foreach entry $a_banks {
    lassign $entry inst buffer bank
    set column [expr {$bank % 2}]
    set row [expr {$bank / 2}]
    set pair_x [expr {$west_x + $column * (2 * $ram_width + $channel + $back_gap)}]
    set y [expr {$top_y - $row * ($ram_height + $row_gap)}]
    lappend placed [place_pair_member $inst $buffer $pair_x $y $ram_width $channel down $m5_origin $m5_pitch]
}

# Place the B banks in the south arm
# Flush with the south and east edges; the operand registers take the west end.
set south_x [expr {$side - $margin - $bank_block_width - $m5_pitch}]
foreach entry $b_banks {
    lassign $entry inst buffer bank
    set column [expr {$bank % 2}]
    set row [expr {$bank / 2}]
    set pair_x [expr {$south_x + $column * (2 * $ram_width + $channel + $back_gap)}]
    set y [expr {$margin + (1 - $row) * ($ram_height + $row_gap)}]
    lappend placed [place_pair_member $inst $buffer $pair_x $y $ram_width $channel up $m5_origin $m5_pitch]
}

# Place the accumulator banks at the corner's south edge
# Banks e and e + 4 hold the same element of a beat, so they share pair e.
# The result registers sit in the strip between the banks and the south pins.
# The result pins run from element 3 in the west to element 0 in the east, so
# elements 2 and 3 take the west column and each pair's drain data drop into
# the strip near their own pins instead of running along it.
set acc_x $west_x
set acc_y [expr {$margin + $result_strip}]
foreach entry $acc_banks {
    lassign $entry inst member element
    set column [expr {1 - $element / 2}]
    set row [expr {$element % 2}]
    set pair_x [expr {$acc_x + $column * (2 * $regfile_width + $channel + $back_gap)}]
    set y [expr {$acc_y + $row * ($regfile_height + $acc_row_gap)}]
    lappend placed [place_pair_member $inst $member $pair_x $y $regfile_width $channel up $m5_origin $m5_pitch]
}

foreach entry [lsort -index 0 $placed] {
    lassign $entry name x y orient
    puts [format "Macro %-45s %8.3f %8.3f %s" $name $x $y $orient]
}

# Soft blockages over the channel mouths
# Global placement would pack logic where the channel wires fan out; detailed
# placement and repair still use the room, so hold buffers can go there.
set mouth 4.0
proc soft_blockage {x0 y0 x1 y1 units} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    $blockage setSoft
}
set mouths 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMax]) / $units}]
    set x1 [expr {$x0 + $channel}]
    foreach edge [list [$box yMin] [$box yMax]] {
        set y [expr {double($edge) / $units}]
        if {$y - $margin <= $halo || $side - $margin - $y <= $halo} {
            continue
        }
        soft_blockage $x0 [expr {$y - $mouth}] $x1 [expr {$y + $mouth}] $units
        incr mouths
    }
}

# Partial blockages over the accumulator channels
# Each bit of the c read mux takes all eight banks. With the channels open,
# global placement packed the whole mux into one channel and drew the other
# column's read data over a register file on M6, the only horizontal layer
# there, which overflowed at its pin edge. Held to 30% in the channels, the mux
# moves into the result strip, where every layer is open, and repair still
# has the room for hold buffers. Each blockage stops 0.5 um inside the halos,
# because the placement check allows no fixed edge cell under a blockage.
set channel_density 30
set partials 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMax]) / $units + $halo + 0.5}]
    set x1 [expr {double([$box xMax]) / $units + $channel - $halo - 0.5}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $units)}] [$box yMin] [expr {round($x1 * $units)}] [$box yMax]]
    $blockage setMaxDensity $channel_density
    incr partials
}
# Close the M5 track just inside each pin column
# A via dropped on that track puts its M4 end on the macro's supply stripes,
# which the router left as shorts at four accumulator pins. The obstruction
# stops 34 nm inside the pin edge, clear of the track beside the pin.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_shields 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - round(0.2 * $units)}]
        set x1 [expr {[$box xMax] - round(0.034 * $units)}]
    } else {
        set x0 [expr {[$box xMin] + round(0.034 * $units)}]
        set x1 [expr {[$box xMin] + round(0.2 * $units)}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    incr pin_shields
}

puts "Placed [llength $placed] macros, $mouths soft blockages over channel mouths and $partials partial blockages over accumulator channels, with $pin_shields M5 obstructions beside the pins"
