# Fill check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Collect what covers each row height
set by_row [dict create]
set blocks {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Count the sites that nothing covers
set empty_sites 0
set open_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    if {[dict exists $by_row [$box yMin]]} {
        set spans [dict get $by_row [$box yMin]]
    }
    foreach macro $blocks {
        lassign $macro x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend spans [list $x0 $x1]
        }
    }
    set reached [$box xMin]
    set gap 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 > $reached} {
            set gap [expr {$gap + min($x0, [$box xMax]) - $reached}]
        }
        set reached [expr {max($reached, $x1)}]
        if {$reached >= [$box xMax]} {
            break
        }
    }
    if {$reached < [$box xMax]} {
        set gap [expr {$gap + [$box xMax] - $reached}]
    }
    if {$gap > 0} {
        incr open_rows
        set empty_sites [expr {$empty_sites + $gap / [[$row getSite] getWidth]}]
    }
}
set rows [llength [$block getRows]]
if {$open_rows > 0} {
    utl::error FLW 960 "$empty_sites sites in $open_rows of $rows rows are not filled."
}
puts "check_fill: all $rows rows are filled"
