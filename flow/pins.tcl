# Pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] dx]) / $units}]
set half [expr {$side / 2}]

# Straps that a pin must keep clear of, as {low high} in um across the layer
proc strap_spans {block layer_name units} {
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                    lappend spans [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
                } else {
                    lappend spans [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
                }
            }
        }
    }
    return [lsort -unique $spans]
}

# Place pins in order along one straight stretch of the outline
# Each pin goes on a routing track of its layer, clear of the straps, and
# reaches from the edge into the die on the side given by inward (+1 or -1).
proc place_along {names layer_name edge inward from to clear_spans} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set units [$block getDbUnitsPerMicron]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [[$block findTrackGrid $layer] getGridY]
    } else {
        set tracks [[$block findTrackGrid $layer] getGridX]
    }
    set offset [expr {double([lindex $tracks 0]) / $units}]
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $units}]
    set width [expr {double([$layer getWidth]) / $units}]
    set length 0.24
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set last -1e9
    set index 0
    foreach name $names {
        set wanted [expr {$from + ($index + 0.5) * $step}]
        set track [expr {max(round(($wanted - $offset) / $pitch), round(($last - $offset) / $pitch) + 2)}]
        set free 0
        while {!$free} {
            set position [expr {$offset + $track * $pitch}]
            set free 1
            foreach span $clear_spans {
                if {$position > [lindex $span 0] - 0.2 && $position < [lindex $span 1] + 0.2} {
                    set free 0
                    incr track
                    break
                }
            }
        }
        if {$position > $to} {
            utl::error FLW 920 "Pin $name does not fit between $from and $to um."
        }
        set depth [expr {$edge + $inward * $length / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            place_pin -pin_name $name -layer $layer_name -location [list $depth $position] -pin_size [list $length $width]
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list $position $depth] -pin_size [list $width $length]
        }
        set last $position
        incr index
    }
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set m5_straps [strap_spans $block M5 $units]

# West edge: fill port and core reset, the clock at the midpoint
set middle [expr {$half}]
place_along core_clk M4 0 1 [expr {$middle - 0.1}] [expr {$middle + 0.1}] {}
set north_half [concat [bus fill_data 255 128] fill_valid [bus fill_sel 1 0] core_rst_n]
set south_half [concat [bus fill_ready 2 0] [bus fill_data 127 0]]
place_along [lreverse $north_half] M4 0 1 [expr {$middle + 1.0}] [expr {$side - 2.0}] {}
place_along [lreverse $south_half] M4 0 1 2.0 [expr {$middle - 1.0}] {}

# Notch, west-facing edge: command port, next to the notch corner
set command [concat cmd_valid [bus cmd_data 31 0] cmd_ready]
place_along $command M4 $half -1 [expr {$half + 2.0}] [expr {$half + 22.0}] {}

# Notch, north-facing edge: register ring
set ring [concat ring_clk ring_rst_n [bus ring_in 7 0] [bus ring_out 7 0]]
place_along $ring M5 $half -1 [expr {$half + 2.0}] [expr {$half + 22.0}] $m5_straps

# South edge: result port, under the corner
set result [concat res_valid res_ready [bus res_data 255 0]]
place_along $result M5 0 1 2.0 [expr {$half - 2.0}] $m5_straps

# North edge of the west arm: test and scan, over the fill strip
set test [concat test_mode scan_en [bus scan_in 16 0] [bus scan_out 16 0]]
place_along $test M5 $side -1 2.0 20.0 $m5_straps

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 921 "Ports without a pin: [lrange $unplaced 0 9]"
}
puts "Placed [llength [$block getBTerms]] pins"
