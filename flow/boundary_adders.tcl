# Full adders off the boundary paths

set block [ord::get_db_block]
set db [ord::get_db]

# Stop a trace at registers, clock gates and macros
proc is_boundary_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Find the full adders on combinational paths from input or to output ports
# Each adder maps to the first port whose trace reaches it.
proc boundary_adders {block} {
    set adders {}
    set seen {}
    set queue {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend queue [list forward $net [$bterm getName]]
        } else {
            lappend queue [list backward $net [$bterm getName]]
        }
    }
    for {set at 0} {$at < [llength $queue]} {incr at} {
        lassign [lindex $queue $at] direction net port
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set io [$iterm getIoType]
            if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} {
                continue
            }
            set key "$direction [$inst getName]"
            if {[dict exists $seen $key] || [is_boundary_stop $inst]} {
                continue
            }
            dict set seen $key 1
            if {[string match FAx1_* [[$inst getMaster] getName]] && ![dict exists $adders [$inst getName]]} {
                dict set adders [$inst getName] [list $inst $port]
            }
            foreach next [signal_iterms $inst [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]] {
                set next_net [$next getNet]
                if {$next_net ne "NULL"} {
                    lappend queue [list $direction $next_net $port]
                }
            }
        }
    }
    return $adders
}

proc check_free_name {block name} {
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        utl::error FLW 943 "The name $name is taken already"
    }
}

proc add_net {block name} {
    check_free_name $block $name
    return [odb::dbNet_create $block $name]
}

proc add_cell {block db type flavor name connections} {
    check_free_name $block $name
    set master [$db findMaster ${type}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
        utl::error FLW 941 "No master ${type}_ASAP7_75t_$flavor for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Replace each one by plain cells of its own flavor
# The new instances and nets take names apart from each other, since the
# netlist reader of the equivalence check refuses a cell named as a wire. The
# model writer leaves out the arc from CON to SN, so a boundary path
# through it would be optimistic in the hand-off timing model. SN becomes
# XNOR2(XOR2(A, B), CI) and CON becomes INV(MAJ(A, B, CI)).
set adders [boundary_adders $block]
set replaced 0
foreach name [lsort [dict keys $adders]] {
    lassign [dict get $adders $name] inst port
    set master_name [[$inst getMaster] getName]
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor
    set nets {}
    foreach pin {A B CI CON SN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set cells {}
    if {[dict get $nets SN] ne "NULL"} {
        set partial [add_net $block ${name}_partial]
        add_cell $block $db XOR2x1 $flavor ${name}_xor [list A [dict get $nets A] B [dict get $nets B] Y $partial]
        add_cell $block $db XNOR2x1 $flavor ${name}_xnor [list A $partial B [dict get $nets CI] Y [dict get $nets SN]]
        lappend cells XOR2x1 XNOR2x1
    }
    if {[dict get $nets CON] ne "NULL"} {
        set majority [add_net $block ${name}_majority]
        add_cell $block $db MAJx2 $flavor ${name}_maj \
            [list A [dict get $nets A] B [dict get $nets B] C [dict get $nets CI] Y $majority]
        add_cell $block $db INVx1 $flavor ${name}_inv [list A $majority Y [dict get $nets CON]]
        lappend cells MAJx2 INVx1
    }
    puts "Replaced $master_name $name, reached from port $port, by [join $cells {, }]"
    incr replaced
}

# Check that no full adder is left on a boundary path
set left [dict keys [boundary_adders $block]]
if {[llength $left]} {
    utl::error FLW 942 "[llength $left] full adders remain on boundary paths, such as [lrange $left 0 4]"
}
set kept 0
foreach inst [$block getInsts] {
    if {[string match FAx1_* [[$inst getMaster] getName]]} {
        incr kept
    }
}
puts "Replaced $replaced full adders on boundary paths, $kept inside the block kept"
