# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_NAME)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

# Registers, clock gates, latches and macros bound every cone
proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc is_fill {inst} {
    regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set iterm
    }
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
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

# Clear the rows for the new cells
# Fill goes in again once the edit is routed. The frozen fill is placed by
# row and site, so every gap that the edit leaves alone is filled as before.
remove_fillers
global_route -start_incremental

# Resolve a net of the patch
set touched [dict create]
proc patch_net {reference} {
    global block prefix touched
    lassign $reference kind name pin
    switch -- $kind {
        new {
            set net [$block findNet ${prefix}_$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${prefix}_$name]
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: register or macro $name is not in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name is not in the layout"
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[$driver getInst] getName] ne $pin} {
                error "eco: net $name is not driven by $pin in the layout, so it cannot be reused"
            }
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco: $reference has no net in the layout"
    }
    dict set touched [$net getName] 1
    return $net
}

# Build the new cones
set new_cells {}
set old_nets {}
proc eco_cell {name master_name connections} {
    global db block prefix new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
}

proc eco_endpoint {name pin reference} {
    global block old_nets touched
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: register $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    lappend old_nets $old
    dict set touched [$old getName] 1
    note "endpoint $name/$pin moves from net [$old getName] to [[$iterm getNet] getName]"
}

proc eco_port {name reference} {
    error "eco: output port $name would change; the patch keeps every port's driver"
}

source $::env(ECO_PATCH)
note "added [llength $new_cells] cells for [llength $old_nets] endpoints"

# Remove the dead gates
# A gate is dead once none of its outputs has a load. Removing it takes a
# load off each of its input nets, which are looked at in turn.
set removed_cells {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [load_count $net] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_boundary $inst] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend queue [$input getName]
                dict set touched [$input getName] 1
            }
        }
        lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
note "removed [llength $removed_cells] dead cells"
foreach cell $removed_cells {
    note "  removed $cell"
}
global_connect

# Place a new cell at the centre of the cells that it connects to
proc place_near_neighbours {insts} {
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $insts {
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [signal_iterms $inst] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                        continue
                    }
                    set box [$other_inst getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count > 0} {
                $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $insts {
        if {![$inst isPlaced]} {
            error "eco: [$inst getName] has no placed neighbour"
        }
    }
}

# Legalize the new cells with every other cell locked
proc legalize_new {insts} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

place_near_neighbours $new_cells
legalize_new $new_cells
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    note [format "  added %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Find the timing ends behind the touched nets
proc touched_ends {delay corner} {
    global block touched
    set ends [dict create]
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner \
                          -group_path_count 1 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

# Repair hold on the touched paths
# Each end under the margin at either corner gets a delay cell ahead of it,
# placed beside the end, until the estimate meets the margin.
set hold_cells {}
set margin $::env(ECO_HOLD_MARGIN)
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set short [dict create]
    foreach corner {slow fast} {
        dict for {pin slack} [touched_ends min $corner] {
            if {$slack < $margin && (![dict exists $short $pin] || $slack < [dict get $short $pin])} {
                dict set short $pin $slack
            }
        }
    }
    if {[dict size $short] == 0} {
        break
    }
    set added {}
    dict for {pin slack} $short {
        note [format "hold round %d: %s at %.1f ps" $round $pin $slack]
        set index [llength $hold_cells]
        set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] \
                        -buffer_name ${prefix}_hold$index -net_name ${prefix}_hold_net$index]
        set inst [$block findInst [get_full_name $buffer]]
        lappend hold_cells $inst
        lappend added $inst
        foreach iterm [signal_iterms $inst] {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    place_near_neighbours $added
    legalize_new [concat $new_cells $hold_cells]
}
note "added [llength $hold_cells] hold cells"

# Report the touched ends before routing
proc report_touched {when} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set ends [touched_ends $delay $corner]
            set worst {}
            dict for {pin slack} $ends {
                if {$worst eq "" || $slack < [lindex $worst 1]} {
                    set worst [list $pin $slack]
                }
            }
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            if {$worst eq ""} {
                note "$when: $kind at $corner, no touched ends"
                continue
            }
            note [format "%s: %s at %s, %d touched ends, worst %.1f ps at %s" $when $kind $corner \
                [dict size $ends] [lindex $worst 1] [lindex $worst 0]]
        }
    }
}
report_touched "placed"

# Reroute the touched nets
# Their old wires go, so that global routing takes them anew, and detailed
# routing keeps every other wire where it can.
set rerouted 0
dict for {name value} $touched {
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
# The router's report is empty when no violation remains, so anything in it
# fails the ECO.
if {![file exists $::env(ECO_DRC_REPORT)]} {
    error "eco: the router wrote no report at $::env(ECO_DRC_REPORT)"
}
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
    error "eco: detailed routing left violations, see $::env(ECO_DRC_REPORT)"
}
note "detailed route: no violations left"
set antennas [check_antennas]
note "antenna check: $antennas nets violate"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Compare with the start
set moved {}
set resized {}
set gone {}
set fill_changed 0
foreach name [dict keys $start_cells] {
    lassign [dict get $start_cells $name] location orient master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[regexp {^(FILLER|DECAP)} $master]} {
            incr fill_changed
        } else {
            lappend gone $name
        }
        continue
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        if {[is_fill $inst]} {
            incr fill_changed
        } else {
            lappend moved $name
        }
    }
    if {[[$inst getMaster] getName] ne $master} {
        if {[is_fill $inst]} {
            incr fill_changed
        } else {
            lappend resized $name
        }
    }
}
set fill_added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [is_fill $inst]} {
        incr fill_added
    }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [dict exists $start_wired [$net getName]] && [dict exists $touched [$net getName]]} {
        incr rewired
    }
}
note "cells added [expr {[llength $new_cells] + [llength $hold_cells]}], removed [llength $gone], resized [llength $resized], moved [llength $moved]"
note "fill cells removed or changed $fill_changed, added $fill_added"
note "nets rerouted $rerouted, of them $rewired routed at the start"
foreach name [concat $moved $resized] {
    note "  changed $name"
}
if {[llength $moved] || [llength $resized]} {
    error "eco: [llength $moved] unchanged cells moved and [llength $resized] were resized"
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
