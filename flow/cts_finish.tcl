# Macro clocks and timing repair after the tree

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Midpoint of early and late rising arrival at a pin, slow corner
proc clock_arrival {pin_name} {
    with_output_to_variable report [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Find the registers that feed a macro's inputs
proc input_registers {inst} {
    set found [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {[dict exists $seen [$net getId]] || $depth > 8} {
            continue
        }
        dict set seen [$net getId] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$source getName] 1
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [list [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [dict keys $found]
}

# Take the lead buffers out
unset_dont_touch [get_cells macro_clock_*]
foreach entry $::macro_clock_buffers {
    lassign $entry macro buffer_name lead_name pin
    set lead [$block findInst $lead_name]
    set source [[$lead findITerm A] getNet]
    set led [[$lead findITerm Y] getNet]
    set input [[$block findInst $buffer_name] findITerm A]
    $input disconnect
    odb::dbInst_destroy $lead
    odb::dbNet_destroy $led
    $input connect $source
}
set_dont_touch [get_cells macro_clock_*]
estimate_parasitics -placement

# Report the macro clocks against their input registers
puts [format "%-44s %10s %8s %6s" macro registers clock lead]
set leads {}
foreach entry $::macro_clock_buffers {
    lassign $entry macro buffer_name lead_name pin
    set arrivals {}
    foreach register [input_registers [$block findInst $macro]] {
        set arrival [clock_arrival $register/CLK]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set clock [clock_arrival $macro/$pin]
    if {[llength $arrivals] == 0 || $clock eq ""} {
        utl::error FLW 950 "Macro $macro or its input registers have no clock."
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leads [expr {$mean - $clock}]
    puts [format "%-44s %10.1f %8.1f %6.1f" $macro $mean $clock [expr {$mean - $clock}]]
}
puts [format "cts_finish: macro clocks lead their input registers by %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# Put the trunk on its rule
foreach net_name {core_clk core_clk_trunk} {
    assign_ndr -ndr clock_trunk -net $net_name
}

source $::env(PROJECT_DIR)/flow/post_cts.tcl
