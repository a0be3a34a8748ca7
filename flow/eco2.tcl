# Metal-only ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_fill {inst} {
    regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]
}

# Record the start
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_wired [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wired [$net getName] 1
    }
}
note "start: [dict size $start_cells] instances, [dict size $start_wired] routed nets"

# Read the gate list
set gates {}
set moves {}
set stream [open $::env(ECO_GATES)]
while {[gets $stream line] >= 0} {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields anchor kind
    if {$kind eq "data"} {
        lappend moves [list $anchor [lindex $fields 2] [lindex $fields 3]]
        continue
    }
    set pins {}
    foreach field [lrange $fields 3 end] {
        if {![regexp {^([A-Z0-9]+)=(\S+)$} $field -> pin source]} {
            error "eco: cannot read '$field' in: $line"
        }
        lappend pins $pin $source
    }
    lappend gates [list $anchor $kind [lindex $fields 2] $pins]
}
close $stream
note "gate list: [llength $gates] gates and [llength $moves] data pins in [llength [lsort -unique [lmap gate $gates {lindex $gate 0}]]] groups"

# Find a register by its RTL name
# The database escapes a bus bit's brackets in instance names.
proc register_of {name} {
    set key "[string map {[ \\[ ] \\]} $name]\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $key [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Resolve a pin of the base layout
proc base_pin {reference} {
    if {![regexp {^(.+)/([A-Z0-9]+)$} $reference -> owner pin]} {
        error "eco: '$reference' names no pin"
    }
    set inst [$::block findInst $owner]
    if {$inst eq "NULL"} {
        set inst [register_of $owner]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $reference does not exist"
    }
    return $iterm
}

# Nets of the base layout that the gates read, taken before any change
set base_nets [dict create]
foreach gate $gates {
    foreach {pin source} [lindex $gate 3] {
        if {[string match net:* $source] || $source in {high low}} {
            continue
        }
        set net [[base_pin $source] getNet]
        if {$net eq "NULL"} {
            error "eco: $source is not connected"
        }
        dict set base_nets $source $net
    }
}

# Free spares, by group and kind
# A spare is free while every input is on its group's tie nets and its
# output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_(.+)$} [$inst getName] -> group kind]} {
        continue
    }
    set kind [regsub {_?[0-9]+$} $kind {}]
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match ${group}_* [$net getName]]} {
                set tied 0
            }
        } elseif {$net eq "NULL" || ![string match ${group}_* [$net getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $group [list $kind $inst]
    }
}
note "free spares: [tcl::mathop::+ {*}[lmap {group cells} $free {llength $cells}]] in [dict size $free] groups"

# Centre of a pin's cell, in dbu
proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Choose a group for each anchor
# The group must hold a free spare of every kind that the anchor's gates
# need, and is the one with the least total distance to the cells that drive
# the gates' inputs and the registers that their outputs feed.
set group_of [dict create]
foreach anchor [lsort -unique [lmap gate $gates {lindex $gate 0}]] {
    set needed [dict create]
    set points {}
    foreach gate $gates {
        lassign $gate gate_anchor kind output pins
        if {$gate_anchor ne $anchor} {
            continue
        }
        dict incr needed $kind
        foreach {pin source} $pins {
            if {[dict exists $base_nets $source]} {
                set driver [driver_of [dict get $base_nets $source]]
                if {$driver ne "NULL"} {
                    lappend points [centre $driver]
                }
            }
        }
    }
    foreach move $moves {
        if {[lindex $move 0] eq $anchor} {
            lappend points [centre [[register_of [lindex $move 1]] findITerm D]]
        }
    }
    set best ""
    set best_cost ""
    dict for {group cells} $free {
        if {[lsearch -exact [dict values $group_of] $group] >= 0} {
            continue
        }
        set enough 1
        dict for {kind count} $needed {
            if {[llength [lsearch -all -index 0 $cells $kind]] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set box [[lindex $cells 0 1] getBBox]
        set gx [$box xMin]
        set gy [$box yMin]
        set cost 0
        foreach point $points {
            set cost [expr {$cost + abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy)}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $group
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco: no group has free spares for $anchor ($needed)"
    }
    dict set group_of $anchor $best
    set box [[lindex [dict get $free $best] 0 1] getBBox]
    note [format "group %s for %s at (%.1f, %.1f) um, mean distance %.1f um to %d pins" $best $anchor \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double($best_cost) / $dbu / max(1, [llength $points])}] [llength $points]]
}

# Map and connect the gates
# Each input leaves the group's tie net for its source, and the output
# drives a new net of the gate's name. The spares and tie nets are protected
# from repair, so the protection is lifted for the edit and set again after.
set touched [dict create]
set used {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}
foreach gate $gates {
    lassign $gate anchor kind output pins
    set group [dict get $group_of $anchor]
    set cells [dict get $free $group]
    set index [lsearch -index 0 $cells $kind]
    if {$index < 0} {
        error "eco: $group has no free $kind left for $output"
    }
    set inst [lindex $cells $index 1]
    dict set free $group [lreplace $cells $index $index]
    lappend used $inst
    $inst setDoNotTouch 0
    foreach tie {lo hi} {
        [$block findNet ${group}_$tie] setDoNotTouch 0
    }
    set out_net [odb::dbNet_create $block $output]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $out_net
        }
    }
    touch $out_net
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        touch [$iterm getNet]
        switch -glob -- $source {
            net:* { set net [$block findNet [string range $source 4 end]] }
            high { set net [$block findNet ${group}_hi] }
            low { set net [$block findNet ${group}_lo] }
            default { set net [dict get $base_nets $source] }
        }
        if {$net eq "NULL"} {
            error "eco: $source for [$inst getName]/$pin does not exist yet"
        }
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    note [format "  %-22s %-5s on %s" $output $kind [$inst getName]]
}

# Move the data pins
foreach move $moves {
    lassign $move anchor register source
    set iterm [[register_of $register] findITerm D]
    set net [$block findNet [string range $source 4 end]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    note "  $register/D now on [$net getName]"
}
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach group [dict values $group_of] {
    foreach tie {lo hi} {
        [$block findNet ${group}_$tie] setDoNotTouch 1
    }
}
note "spares used: [llength $used] cells in [dict size $group_of] groups"

# Time the edit before routing
estimate_parasitics -placement
proc report_touched {when} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set worst {}
            foreach name [dict keys $::touched] {
                if {[$::block findNet $name] eq "NULL"} {
                    continue
                }
                foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < [lindex $worst 1]} {
                        set worst [list [get_full_name [get_property $path endpoint]] $slack]
                    }
                }
            }
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            if {$worst eq ""} {
                note "$when: $kind at $corner, no timed path through the touched nets"
            } else {
                note [format "%s: %s at %s, worst %.1f ps at %s" $when $kind $corner [lindex $worst 1] [lindex $worst 0]]
            }
        }
    }
}
report_touched "placed"

# Reroute the touched nets
# Their old wires go, so that global routing takes them anew, and detailed
# routing keeps every other wire where it can. The fill stays, since no cell
# is added or moved.
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
note "rerouting $rerouted touched nets"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Stop on any violation
if {![file exists $::env(ECO_DRC_REPORT)]} {
    error "eco: the router wrote no report at $::env(ECO_DRC_REPORT)"
}
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
    error "eco: detailed routing left violations, see $::env(ECO_DRC_REPORT)"
}
note "detailed route: no violations left"
set antennas [check_antennas]
note "antenna check: $antennas nets violate"
check_placement

# Compare with the start
# Nothing may be added, removed, moved or resized, fill included.
set changed {}
foreach name [dict keys $start_cells] {
    lassign [dict get $start_cells $name] location orient master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changed "$name removed"
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend changed "$name moved"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend changed "$name resized"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend changed "[$inst getName] added"
    }
}
set rewired 0
set moved_wires 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || ![dict exists $start_wired [$net getName]]} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        incr rewired
    }
}
note "cells added, removed, resized or moved: [llength $changed]"
foreach entry $changed {
    note "  $entry"
}
note "nets rerouted $rerouted, of them $rewired routed at the start"
if {[llength $changed]} {
    error "eco: [llength $changed] cells changed; a metal-only ECO changes none"
}

# Time the routed edit
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_touched "routed"
foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
    note [format "routed: whole design at %s, worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
