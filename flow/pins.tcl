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
# The pins are spread evenly over the free tracks of the window, so that a
# strap near its end never pushes the last pins out of it.
proc place_along {names layer_name edge inward from to clear_spans} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set units [$block getDbUnitsPerMicron]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [[$block findTrackGrid $layer] getGridY]
    } else {
        set tracks [[$block findTrackGrid $layer] getGridX]
    }
    set width [expr {double([$layer getWidth]) / $units}]
    set length 0.24

    # Collect the free tracks
    set free {}
    foreach track $tracks {
        set position [expr {double($track) / $units}]
        if {$position < $from || $position > $to} {
            continue
        }
        set clear 1
        foreach span $clear_spans {
            if {$position > [lindex $span 0] - 0.2 && $position < [lindex $span 1] + 0.2} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $position
        }
    }
    set count [llength $names]
    if {[llength $free] < 2 * $count} {
        utl::error FLW 920 "$count pins need [expr {2 * $count}] free $layer_name tracks between $from and $to um, and there are [llength $free]."
    }

    # Take every pin's track at an even share of the free ones
    set index 0
    foreach name $names {
        set position [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
        set depth [expr {$edge + $inward * $length / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            place_pin -pin_name $name -layer $layer_name -location [list $depth $position] -pin_size [list $length $width]
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list $position $depth] -pin_size [list $width $length]
        }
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

# Check the macro supply vias
# Every M4 supply stripe of a macro needs a via to M5 on its own net, and no
# M5 strap may end over a stripe, where the overlap is too short for a via.
set faults {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M5"} {
                    lappend straps $corners
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend vias $corners
            }
        }
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set near {}
        foreach via $vias {
            lassign $via x0 y0 x1 y1
            if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
                lappend near $via
            }
        }
        set missing 0
        set slivers 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] ne $net_name} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M4"} {
                        continue
                    }
                    if {[$inst getOrient] eq "MY"} {
                        set left [expr {[$box xMax] - [$shape xMax]}]
                        set right [expr {[$box xMax] - [$shape xMin]}]
                    } else {
                        set left [expr {[$box xMin] + [$shape xMin]}]
                        set right [expr {[$box xMin] + [$shape xMax]}]
                    }
                    set bottom [expr {[$box yMin] + [$shape yMin]}]
                    set top [expr {[$box yMin] + [$shape yMax]}]
                    set found 0
                    foreach via $near {
                        lassign $via x0 y0 x1 y1
                        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
                            set found 1
                            break
                        }
                    }
                    if {!$found} {
                        incr missing
                    }
                    foreach strap $straps {
                        lassign $strap x0 y0 x1 y1
                        if {$y1 <= $bottom || $y0 >= $top} {
                            continue
                        }
                        if {($x0 < $left && $x1 > $left) || ($x0 < $right && $x1 > $right)} {
                            incr slivers
                        }
                    }
                }
            }
        }
        if {$missing > 0 || $slivers > 0} {
            lappend faults "[$inst getName] $net_name: $missing stripes without a via, $slivers strap ends over a stripe"
        }
    }
}
if {[llength $faults] > 0} {
    utl::error FLW 922 "[llength $faults] macro supply faults, such as [lindex $faults 0]"
}
puts "Every M4 supply stripe of the macros has a via to M5 on VDD and VSS"
