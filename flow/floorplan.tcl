# L-shaped core

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [$die dx]
set half [expr {$side / 2}]

# Check that no row reaches into the notch
set notch_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $half && [$box yMax] > $half} {
        incr notch_rows
    }
}
if {$notch_rows > 0} {
    utl::error FLW 901 "$notch_rows rows reach into the northeast quarter; the outline is not L-shaped."
}
set corner [expr {double($half) / $units}]
puts "Outline: L of side [expr {double($side) / $units}] um, notch corner at ($corner, $corner) um"

# Square the die
# The router counts a notch in the die as an obstruction and marks every pin
# on its edges, so the die becomes the bounding square. The rows and the
# core keep the L, and blockages close the notch.
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
$block setDieArea $square

# Close the notch to cells and every routing layer
# The routing blockage stands 0.1 um off the notch edges, clear of the pins
# there.
set clearance [expr {$units / 10}]
odb::dbBlockage_create $block $half $half $side $side
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {$half + $clearance}] [expr {$half + $clearance}] $side $side
    }
}
