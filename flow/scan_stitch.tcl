# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 16
set ring_chain 16
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]

# Classify cells by master name
proc is_scan_flop {master_name} {
    return [string match SDF* $master_name]
}
proc is_register {master_name} {
    return [expr {[string match SDF* $master_name] || [string match DFF* $master_name]}]
}
proc is_macro {master} {
    return [$master isBlock]
}
proc is_clock_gate {master_name} {
    return [string match ICG* $master_name]
}
proc is_repeater {master_name} {
    return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find the port that clocks a pin, through repeaters and clock gates
# Returns {port inversions}, or {} where the clock comes from logic.
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inversions % 2}]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_clock_gate $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master_name]} {
            if {[string match *INV* $master_name]} {
                incr inversions
            }
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq ""} {
                return {}
            }
        } else {
            return {}
        }
    }
    return {}
}

# Clock domain of every register and macro, as port:edge
set domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![is_register $master_name] && ![is_macro $master]} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
            if {[$iterm getNet] ne "NULL"} {
                set clock_pin $iterm
                break
            }
        }
    }
    set domain unclocked
    if {$clock_pin ne ""} {
        set source [clock_source [$clock_pin getNet]]
        if {[llength $source] == 2} {
            lassign $source port inversions
            set edge [expr {[string match SDFL* $master_name] ^ $inversions ? "fall" : "rise"}]
            set domain $port:$edge
        }
    }
    dict set domain_of [$inst getName] $domain
    if {[is_scan_flop $master_name]} {
        lappend flops $inst
    }
}

# Clock domains that reach each net through logic
# A register's input cone that holds a register of another domain marks a
# crossing; reset pins count only through repeaters, since every synchronous
# reset also reaches them through the test-mode bypass.
proc domains_of_net {net} {
    upvar #0 ::scan_stitch_cache cache
    set key [$net getId]
    if {[dict exists $cache $key]} {
        return [dict get $cache $key]
    }
    dict set cache $key {}
    set driver [driver_of $net]
    set found {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[is_register $master_name] || [is_macro $master]} {
            set found [list [dict get $::scan_stitch_domains [$inst getName]]]
        } elseif {![is_clock_gate $master_name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[domains_of_net [$iterm getNet]]
                }
            }
            set found [lsort -unique $found]
        }
    }
    dict set cache $key $found
    return $found
}
proc reset_pin_behind {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [string match *rst* [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
set ::scan_stitch_cache [dict create]
set ::scan_stitch_domains $domain_of
set crossing [dict create]
foreach inst $flops {
    set name [$inst getName]
    set own [dict get $domain_of $name]
    set data_net [[$inst findITerm D] getNet]
    set first_stage 0
    if {$data_net ne "NULL"} {
        if {[reset_pin_behind $data_net]} {
            set first_stage 1
        }
        foreach other [domains_of_net $data_net] {
            if {$other ne $own && $other ne "unclocked"} {
                set first_stage 1
            }
        }
    }
    dict set crossing $name $first_stage
}
unset ::scan_stitch_cache ::scan_stitch_domains
puts "[llength [lsearch -all [dict values $crossing] 1]] flip-flops take data from another clock domain or a reset pin"

# Split the flip-flops by domain
set core_flops {}
set ring_flops {}
set strays {}
foreach inst $flops {
    switch -- [dict get $domain_of [$inst getName]] {
        core_clk:rise { lappend core_flops $inst }
        ring_clk:rise { lappend ring_flops $inst }
        default { lappend strays "[$inst getName] ([dict get $domain_of [$inst getName]])" }
    }
}
if {[llength $strays] > 0} {
    utl::error FLW 940 "[llength $strays] scan flip-flops are on neither clock's rising edge, such as [lrange $strays 0 3]"
}

# Order flip-flops along a serpentine through bands of the die
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Move a crossing flip-flop off either end of a chain
proc settle_ends {chain crossing} {
    set length [llength $chain]
    foreach end [list 0 [expr {$length - 1}]] {
        if {![dict get $crossing [[lindex $chain $end] getName]]} {
            continue
        }
        set step [expr {$end == 0 ? 1 : -1}]
        for {set other [expr {$end + $step}]} {$other >= 0 && $other < $length} {incr other $step} {
            if {![dict get $crossing [[lindex $chain $other] getName]]} {
                set swap [lindex $chain $other]
                lset chain $other [lindex $chain $end]
                lset chain $end $swap
                break
            }
        }
    }
    return $chain
}

set chains {}
set ordered [serpentine $core_flops $band_height]
set total [llength $ordered]
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
    set end [expr {($index + 1) * $total / $core_chains}]
    lappend chains [list $index core_clk [settle_ends [lrange $ordered $start [expr {$end - 1}]] $crossing]]
    set start $end
}
lappend chains [list $ring_chain ring_clk [settle_ends [serpentine $ring_flops $band_height] $crossing]]

# Take over the scan_out nets from their tie-offs
# Synthesis drives each scan_out from a tie cell, maybe through a buffer.
# Remove that logic back to the tie once nothing else uses it.
proc remove_dead_driver {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return
        }
        lappend inputs $net
    }
    odb::dbInst_destroy $inst

    # Follow each input net that is left without a load
    foreach net $inputs {
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach driver $drivers {
            set cell [$driver getInst]
            $driver disconnect
            remove_dead_driver $cell
        }
        odb::dbNet_destroy $net
    }
}
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            utl::error FLW 942 "[$bterm getName] also drives [[$iterm getInst] getName]."
        }
        set driver [$iterm getInst]
        $iterm disconnect
        remove_dead_driver $driver
    }
    if {[llength [$net getBTerms]] > 1} {
        $bterm disconnect
        $bterm connect [odb::dbNet_create $block [string map {[ _ ] {}} [$bterm getName]]]
    }
}

# Stitch each chain
set record {}
foreach entry $chains {
    lassign $entry index clock chain
    if {[llength $chain] == 0} {
        utl::error FLW 941 "Scan chain $index on $clock has no flip-flop."
    }
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set previous $scan_in
    set flop_names {}
    foreach inst $chain {
        set serial_in [$inst findITerm SI]
        $serial_in disconnect
        $serial_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
        lappend flop_names [string map {\\ {}} [$inst getName]]
    }
    set last [lindex $chain end]
    regexp {_ASAP7_75t_([A-Z]+)$} [[$last getMaster] getName] -> flavor
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavor] scan_out_driver_$index]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $scan_out
    lassign [$last getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend record [list $index $clock $flop_names]
    puts [format "Scan chain %2d on %s: %4d flip-flops, %s" $index $clock [llength $chain] \
        [expr {[llength $chain] % 2 ? "inverting" : "not inverting"}]]
}

# Connect the supplies of the new scan_out drivers
global_connect

# Record the chains for the shift simulation
# Each flip-flop holds the bit from scan_in inverted once for every
# flip-flop ahead of it, and scan_out shows it inverted once more for each
# flip-flop from it to the end.
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\"chains\": \["
set chain_texts {}
foreach entry $record {
    lassign $entry index clock flop_names
    set length [llength $flop_names]
    set flop_texts {}
    set position 0
    foreach name $flop_names {
        lappend flop_texts [format {{"name": "%s", "stored_inverted": %s}} [string map {\" \\\"} $name] \
            [expr {$position % 2 ? "true" : "false"}]]
        incr position
    }
    lappend chain_texts [format "  {\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inverting\": %s,\n   \"flops\": \[\n    %s\]}" \
        $index $clock $index $index $length [expr {$length % 2 ? "true" : "false"}] [join $flop_texts ",\n    "]]
}
puts $file [join $chain_texts ",\n"]
puts $file "\]\}"
close $file
puts "Wrote $::env(RESULTS_DIR)/scan_chains.json"
