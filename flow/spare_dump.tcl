# Spare-cell dump

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set output $::env(SPARE_DUMP)

# Write to a partial file and rename it at the end, so that a crash leaves no dump
set partial $output.partial
set stream [open $partial w]

proc emit {args} {
    puts $::stream [join $args "\t"]
}

proc corners {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Outline and units
emit design [$block getName] [$block getDbUnitsPerMicron]
emit die {*}[corners [$block getDieArea]]
emit core {*}[corners [$block getCoreArea]]

# Row segments
set rows 0
foreach row [$block getRows] {
    set site [$row getSite]
    emit row [$row getName] {*}[corners [$row getBBox]] [$row getOrient] \
        [$site getName] [$site getWidth] [$row getSpacing] [$row getSiteCount]
    incr rows
}

# Macros, spares and totals
# Fill and decap cells are counted apart, as the floorplan check does, since
# they only go in after routing.
set macros 0
set spares 0
set totals [dict create standard {0 0} without_spares {0 0} spares {0 0} fill {0 0} taps {0 0} macros {0 0}]
proc add_to {kind area} {
    lassign [dict get $::totals $kind] count sum
    dict set ::totals $kind [list [incr count] [expr {$sum + $area}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {wide([$master getWidth]) * [$master getHeight]}]
    set name [$inst getName]
    if {[$master isBlock]} {
        emit macro $name $master_name {*}[corners [$inst getBBox]] [$inst getOrient]
        add_to macros $area
        incr macros
        continue
    }
    add_to standard $area
    if {[regexp {^(FILLER|DECAP)} $master_name]} {
        add_to fill $area
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        add_to taps $area
    }
    if {![string match spare_* $name]} {
        add_to without_spares $area
        continue
    }
    add_to spares $area
    incr spares

    # Record every signal pin as pin:direction:net
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        lappend pins "[$mterm getName]:[string tolower [$mterm getIoType]]:$net_name"
    }
    lassign [$inst getLocation] x y
    emit spare $name $master_name $x $y [$inst getOrient] [$inst getPlacementStatus] \
        [$inst isDoNotTouch] [$master getWidth] [$master getHeight] {*}$pins
}

# Spare nets with every pin on them
set nets 0
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN:[$bterm getName]"
    }
    emit net [$net getName] [$net isDoNotTouch] {*}$pins
    incr nets
}

# Totals in um2, then the line that closes the dump
set units [$block getDbUnitsPerMicron]
dict for {kind total} $totals {
    lassign $total count area
    emit total $kind $count [format %.4f [expr {double($area) / $units / $units}]]
}
emit end $rows $macros $spares $nets
close $stream
file rename -force $partial $output
puts "spare_dump: $spares spares, $nets spare nets, $macros macros, $rows rows from $::env(SPARE_ODB)"
