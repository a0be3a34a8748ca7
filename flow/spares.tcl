# Spare-cell field
#
# A later fix of the function is made in the metal and via layers alone when
# cells for it already stand in the base layers. Groups of spare cells go on
# a regular grid over the standard-cell area, each group enough for a fix of
# about ten gates and one register, so that every standard cell has a group
# within about 15 um.
#
# Runs after the grid and the pins, before global placement. Each group is
# placed on free rows near its grid point, out of the macros and their halos
# (no rows there), the notch (no rows), the macros' pin channels and every
# placement blockage, and fixed, so that the design's cells place around it.
# The combinational spares, the ties and the tie nets are protected from
# repair at once. The scan flop is clocked by the core clock, takes scan_en
# and a tied data input, is stitched into a chain with the others after
# global placement, and is protected only once the clock tree is built.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Field settings, in um
set pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 20.0}]
set reach [expr {$pitch / 2.0 - 0.5}]
set edge_keepout 4.0
set channel_mouth 4.0

# Cells of one group, in two rows
# The flavor is the one that the speed grade's repair uses most (RVT), so
# that a spare can take a place on a timed path.
set group_rows {
    {SDFHx1_ASAP7_75t_R flop1 AOI22x1_ASAP7_75t_R aoi22_1 OAI22x1_ASAP7_75t_R oai22_1
     TIELOx1_ASAP7_75t_R tielo TIEHIx1_ASAP7_75t_R tiehi}
    {INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R inv2 INVx2_ASAP7_75t_R inv3
     NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R nand2_2
     NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R nor2_2 BUFx2_ASAP7_75t_R buf1}
}

proc dbu {value} {
    return [expr {round($value * $::units)}]
}

# Row segments by their lower edge
set rows_at [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
}
set row_ys [lsort -integer [dict keys $rows_at]]

# Widths of each group row
set row_widths {}
foreach cells $group_rows {
    set width 0
    foreach {master_name kind} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 960 "Spare master $master_name is not in the libraries."
        }
        incr width [$master getWidth]
    }
    lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Places that a group may not overlap
# Placed cells (macros, taps), placement blockages of every kind, and the
# macros' pin channels with their mouths: the channel between the two banks
# of a mirrored pair holds both pin buses and their hold buffers.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channels 0
set channel_boxes {}
foreach inst $macros {
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set partner_x ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] >= [$box xMax]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            if {$partner_x eq "" || [$other_box xMin] < $partner_x} {
                set partner_x [$other_box xMin]
            }
        }
    }
    if {$partner_x ne "" && $partner_x - [$box xMax] < [dbu 20.0]} {
        set channel [list [$box xMax] [expr {[$box yMin] - [dbu $channel_mouth]}] \
            $partner_x [expr {[$box yMax] + [dbu $channel_mouth]}]]
        lappend obstacles $channel
        lappend channel_boxes $channel
        incr channels
    }
}

# Keep the groups off the core's edges, where the port pins' wires enter
set core [$block getCoreArea]
set die [$block getDieArea]
set half [expr {[$die dx] / 2}]
proc in_core {x0 y0 x1 y1} {
    set core [$::block getCoreArea]
    set keep [dbu $::edge_keepout]
    if {$x0 < [$core xMin] + $keep || $y0 < [$core yMin] + $keep
        || $x1 > [$core xMax] - $keep || $y1 > [$core yMax] - $keep} {
        return 0
    }
    # The notch's edges are core edges as well
    if {$x1 > $::half - $keep && $y1 > $::half - $keep} {
        return 0
    }
    return 1
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# The row segment at y that holds x0 to x1, or {}
proc segment_at {y x0 x1} {
    if {![dict exists $::rows_at $y]} {
        return {}
    }
    foreach segment [dict get $::rows_at $y] {
        lassign $segment sx0 sx1 orient
        if {$x0 >= $sx0 && $x1 <= $sx1} {
            return $segment
        }
    }
    return {}
}

# Find the free place nearest a grid point for a group two rows high
proc find_place {cx cy} {
    set reach [dbu $::reach]
    set width $::group_width
    set height [expr {2 * $::row_height}]
    set near {}
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $cx - $reach - $width && $bx0 < $cx + $reach + $width
            && $by1 > $cy - $reach - $height && $by0 < $cy + $reach + $height} {
            lappend near $box
        }
    }
    set best {}
    set best_distance {}
    set step [expr {4 * $::site_width}]
    foreach y $::row_ys {
        if {abs($y + $::row_height - $cy) > $reach} {
            continue
        }
        set y1 [expr {$y + $height}]
        if {![dict exists $::rows_at [expr {$y + $::row_height}]]} {
            continue
        }
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
            set x0 [expr {$cx + $dx - $width / 2}]
            set x0 [expr {($x0 / $::site_width) * $::site_width}]
            set x1 [expr {$x0 + $width}]
            set distance [expr {hypot($x0 + $width / 2 - $cx, $y + $::row_height - $cy)}]
            if {$best_distance ne "" && $distance >= $best_distance} {
                continue
            }
            set lower [segment_at $y $x0 $x1]
            set upper [segment_at [expr {$y + $::row_height}] $x0 $x1]
            if {$lower eq {} || $upper eq {}} {
                continue
            }
            # Whole sites from each segment's own origin
            set origin [lindex $lower 0]
            set x0 [expr {$origin + (($x0 - $origin) / $::site_width) * $::site_width}]
            set x1 [expr {$x0 + $width}]
            if {[segment_at $y $x0 $x1] eq {} || [segment_at [expr {$y + $::row_height}] $x0 $x1] eq {}} {
                continue
            }
            if {![in_core $x0 $y $x1 $y1] || [overlaps $x0 $y $x1 $y1 $near]} {
                continue
            }
            set best [list $x0 $y]
            set best_distance $distance
        }
    }
    return $best
}

# Power and clock nets of the flops
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    utl::error FLW 961 "core_clk or scan_en has no net."
}

# Create one group with its lower left corner at x0, y0
proc create_group {x0 y0} {
    set block $::block
    set group [format "spare_g%03d" [llength $::placed_groups]]
    set low [odb::dbNet_create $block ${group}_lo]
    set high [odb::dbNet_create $block ${group}_hi]
    set row_index 0
    set members {}
    foreach cells $::group_rows {
        set y [expr {$y0 + $row_index * $::row_height}]
        set orient [lindex [segment_at $y $x0 [expr {$x0 + $::group_width}]] 2]
        set x $x0
        foreach {master_name kind} $cells {
            set master [$::db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            lappend members $inst
        }
        incr row_index
    }

    # Hold every input at the group's ties; outputs stay open
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {[string match TIELO* $master_name]} {
                $iterm connect $low
            } elseif {[string match TIEHI* $master_name]} {
                $iterm connect $high
            } elseif {[string match SDF* $master_name]} {
                switch -- $pin {
                    CLK { $iterm connect $::clock_net }
                    SE { $iterm connect $::scan_enable_net }
                    D { $iterm connect $low }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        if {![string match SDF* $master_name]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # The group now blocks its own place
    lappend ::obstacles [list $x0 $y0 [expr {$x0 + $::group_width}] [expr {$y0 + 2 * $::row_height}]]
    set gx [expr {$x0 + $::group_width / 2}]
    set gy [expr {$y0 + $::row_height}]
    lappend ::placed_groups [list $group $gx $gy]

    # Nearest group of every sample
    set index 0
    foreach sample $::samples {
        lassign $sample sx sy
        set distance [expr {hypot($sx - $gx, $sy - $gy)}]
        if {$distance < [lindex $::nearest $index]} {
            lset ::nearest $index $distance
        }
        incr index
    }
}

# Samples of the standard-cell sites
# Every fourth row, every 2 um along it. Sites in the macros' pin channels
# are left out, since no group may stand there.
set samples {}
foreach y $row_ys {
    if {($y - [lindex $row_ys 0]) % (4 * $row_height) != 0} {
        continue
    }
    foreach segment [dict get $rows_at $y] {
        lassign $segment sx0 sx1
        for {set x $sx0} {$x <= $sx1} {incr x [dbu 2.0]} {
            if {![overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $channel_boxes]} {
                lappend samples [list $x $y]
            }
        }
    }
}
set nearest [lrepeat [llength $samples] 1e12]

# First pass: one group near each point of the grid
set xs {}
for {set x [expr {[$core xMin] + [dbu [expr {$pitch / 2}]]}]} {$x < [$core xMax]} {incr x [dbu $pitch]} {
    lappend xs $x
}
set placed_groups {}
set missed 0
foreach cy $xs {
    foreach cx $xs {
        if {$cx > $half && $cy > $half} {
            continue
        }
        set place [find_place $cx $cy]
        if {$place eq {}} {
            incr missed
            continue
        }
        create_group {*}$place
    }
}
set grid_groups [llength $placed_groups]

# Second pass: a group near the site farthest from any, until every sampled
# site has one within the reach of a fix, or no room is left near the rest
set target [dbu [expr {$pitch * 0.7}]]
set given_up {}
for {set round 0} {$round < 200} {incr round} {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst && [lsearch -exact $given_up $index] < 0} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $target} {
        break
    }
    lassign [lindex $samples $worst_index] sx sy
    set place [find_place $sx $sy]
    if {$place eq {}} {
        # Leave out every sample near this one
        set index 0
        foreach sample $samples {
            lassign $sample tx ty
            if {hypot($tx - $sx, $ty - $sy) < [dbu 3.0]} {
                lappend given_up $index
            }
            incr index
        }
        continue
    }
    create_group {*}$place
}
global_connect
set groups [llength $placed_groups]

# Coverage: the largest distance from a sampled site to the nearest group
set worst 0
set worst_at {}
set index 0
foreach distance $nearest {
    if {$distance > $worst} {
        set worst $distance
        set worst_at [lindex $samples $index]
    }
    incr index
}
set cells [expr {$groups * ([llength [lindex $group_rows 0]] + [llength [lindex $group_rows 1]]) / 2}]
puts [format "spares: %d groups (%d on the %.1f um grid, %d added where sites were farther than %.1f um), %d cells; %d pin channels kept clear" \
    $groups $grid_groups $pitch [expr {$groups - $grid_groups}] [expr {double($target) / $units}] $cells $channels]
if {$worst_at ne {}} {
    puts [format "spares: farthest sampled site outside the pin channels %.1f um from a group, at (%.1f, %.1f) um (%d sites sampled)" \
        [expr {$worst / $units}] [expr {double([lindex $worst_at 0]) / $units}] [expr {double([lindex $worst_at 1]) / $units}] \
        [llength $samples]]
}
if {$groups == 0} {
    utl::error FLW 962 "No spare group found room."
}
