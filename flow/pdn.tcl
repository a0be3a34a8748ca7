# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of the M5 strap pairs
# A strap that stops partway over the end of a macro's M4 supply stripe
# leaves a sliver too short for a via. The offset is searched over one strap
# pitch for the one that keeps every stripe end farthest from a strap edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set strap_width [expr {round($m5_width * $units)}]
set strap_spacing [expr {round($m5_spacing * $units)}]
set strap_pitch [expr {round($m5_pitch * $units)}]
set stripe_ends {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                if {[$inst getOrient] eq "MY"} {
                    lappend stripe_ends [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]
                } else {
                    lappend stripe_ends [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]
                }
            }
        }
    }
}
set stripe_ends [lsort -unique -integer $stripe_ends]

set core_x [[$block getCoreArea] xMin]
set best_clearance -1
for {set offset 0} {$offset < $strap_pitch} {incr offset 12} {
    set first [expr {$core_x + $offset}]
    set second [expr {$first + $strap_width + $strap_spacing}]
    set edges [list [expr {$first - $strap_width / 2}] [expr {$first + $strap_width / 2}] \
        [expr {$second - $strap_width / 2}] [expr {$second + $strap_width / 2}]]
    set clearance $strap_pitch
    foreach end $stripe_ends {
        foreach edge $edges {
            set distance [expr {abs(($end - $edge + $strap_pitch / 2) % $strap_pitch - $strap_pitch / 2)}]
            set clearance [expr {min($clearance, $distance)}]
        }
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set m5_offset $offset
    }
}
if {$best_clearance < 0.05 * $units} {
    utl::error FLW 930 "No M5 strap offset keeps 50 nm from every macro stripe end; the best keeps [expr {double($best_clearance) / $units}] um."
}
set m5_offset [format %.3f [expr {double($m5_offset) / $units}]]
puts "M5 strap offset $m5_offset um, [expr {double($best_clearance) / $units}] um from the nearest of [llength $stripe_ends] macro stripe ends"

# Core grid
# M8 and M9 carry the SM's grid over the block, and the M9 straps are the
# block's supply pins. Their pitch sets the drop: with bumps 40 um apart on
# each rail, 10.8 um kept both rails near 2% at 164 mW, where 21.6 um gave
# up to 4.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

# Vias
# The default via arrays on M6-M7 and M8-M9 put cuts closer than the
# deck's spacing, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The M5 straps of the core grid cross each macro's M4 supply stripes.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -orient {R0 MY} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
