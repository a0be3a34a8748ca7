# Hand-off views

set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set design $::env(HANDOFF_NAME)

# Read the constraints with every port delay at 0
# The listed commands are skipped. write_timing_model counts the driver of
# core_clk into every arc, which makes hold at the SM look some 25 ps better
# than flat timing, so the driving cells are always skipped. The model sets
# its own port delays, so zero budgets leave it unchanged and give flat
# figures that the model can be checked against.
proc read_zero_budget_sdc {sdc skipped} {
    set wrapped [concat $skipped set_input_delay set_output_delay]
    foreach command $wrapped {
        rename $command full_$command
    }
    foreach command $skipped {
        proc $command {args} {}
    }
    foreach command {set_input_delay set_output_delay} {
        proc $command {args} [format {
            set at [lsearch -exact $args -reference_pin]
            if {$at >= 0} {
                set args [lreplace $args $at [expr {$at + 1}]]
            }
            set at [lsearch -regexp $args {^-?[0-9.]+$}]
            full_%s {*}[lreplace $args $at $at 0]
        } $command]
    }
    read_sdc $sdc
    foreach command $wrapped {
        rename $command {}
        rename full_$command $command
    }
}

# List every port bit of the design as clock, input or output
# A clock port has no data path of its own. Its arrival is part of every
# setup, hold and clock-to-output arc of the model, so the data ports cover
# it and it is listed without figures.
proc port_bits {} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set bits {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        lappend bits [list $name [expr {$name in $data_inputs ? "input" : "clock"}]]
    }
    foreach port [all_outputs] {
        lappend bits [list [get_full_name $port] output]
    }
    return [lsort -dictionary -index 0 $bits]
}

# Reset ports, bounded outside the models
set reset_ports {core_rst_n ring_rst_n}

# Tell whether a port has no arc in the model
# A bound on such a port ends at the model's input pin with no clock, while
# a setup check of the model ends there against a clock.
proc port_has_no_arc {name} {
    foreach path [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint]] ne "block/$name" || [get_property $path endpoint_clock] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Give the worst slack from an input or to an output, or untimed
proc port_slack {name kind side} {
    set direction [expr {$kind eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction [get_ports $name] -path_delay $side -sort_by_slack]
    if {![llength $paths]} {
        return untimed
    }
    return [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

if {$view eq "check"} {
    set failed 0
    proc judge {passed text} {
        puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
        if {!$passed} {
            incr ::failed
        }
    }

    # Read the outline and port count of the layout
    set def [open $::env(HANDOFF_DEF)]
    while {[gets $def line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1
        if {[regexp {^PINS (\d+)} $line -> layout_pins]} {
            break
        }
    }
    close $def
    set side [expr {double($die_x1 - $die_x0) / $def_units}]
    set half [expr {$side / 2}]

    # Read the abstract back
    read_lef $::env(HANDOFF_TECH_LEF)
    read_lef $out_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    judge [expr {$master ne "NULL"}] "abstract: macro $design is read back"
    if {$master eq "NULL"} {
        exit 1
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    judge [expr {$width == $side && $height == $side}] "abstract: size $width x $height um, layout $side x $side um"
    judge [expr {[$master getType] eq "BLOCK"}] "abstract: class [$master getType]"

    # Check the signal and supply pins
    set signal_pins {}
    set supply_pins {}
    set off_edge {}
    set off_layers {}
    set tolerance 0.001
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {$supply} {
            lappend supply_pins $name
        } else {
            lappend signal_pins $name
        }
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set level [$layer getRoutingLevel]
                if {($supply && $level < 8) || (!$supply && ($level < 1 || $level > 7))} {
                    dict set off_layers $name [$layer getName]
                }
                set x0 [expr {double([$box xMin]) / $units}]
                set y0 [expr {double([$box yMin]) / $units}]
                set x1 [expr {double([$box xMax]) / $units}]
                set y1 [expr {double([$box yMax]) / $units}]
                if {$x0 < $tolerance || $y0 < $tolerance || $x1 > $side - $tolerance || $y1 > $side - $tolerance
                    || (abs($x1 - $half) < $tolerance && $y0 >= $half - $tolerance)
                    || (abs($y1 - $half) < $tolerance && $x0 >= $half - $tolerance)} {
                    set on_edge 1
                }
            }
        }
        if {!$supply && !$on_edge} {
            lappend off_edge $name
        }
    }
    judge [expr {[llength $signal_pins] + [llength $supply_pins] == $layout_pins}] \
        "abstract: [llength $signal_pins] signal and [llength $supply_pins] supply pins, layout $layout_pins"
    judge [expr {[lsort $supply_pins] eq {VDD VSS}}] "abstract: supply pins [lsort $supply_pins]"
    judge [expr {![llength $off_edge]}] "abstract: [llength $off_edge] signal pins off the outline and notch edges [lrange $off_edge 0 4]"
    judge [expr {![dict size $off_layers]}] "abstract: [dict size $off_layers] pins off their layers (signals M1 to M7, supplies M8 and M9) [lrange $off_layers 0 9]"

    # Check the obstructions
    set blocked {}
    foreach box [$master getObstructions] {
        dict incr blocked [[$box getTechLayer] getName]
    }
    set blocked_layers [lsort [dict keys $blocked]]
    judge [expr {$blocked_layers eq {M1 M2 M3 M4 M5 M6 M7 M8 M9}}] "abstract: obstructions on $blocked_layers"

    # Read each timing view back
    set corners $::env(HANDOFF_CORNERS)
    foreach corner $corners {
        set library [read_liberty $out_dir/${design}_$corner.lib]
        set cell [get_lib_cells ${design}_$corner/$design]
        judge [expr {[llength $cell] == 1}] "$corner view: cell $design is read back"
    }
    puts "handoff: checked [llength $signal_pins] pins of the abstract and [llength $corners] timing views, $failed failed"
    exit [expr {$failed > 0}]
}

if {$view eq "check-model"} {
    # Time the model alone
    # The wrapper has the block's own ports, taken from the netlist.
    set corner $::env(HANDOFF_CORNER)
    read_liberty $out_dir/${design}_$corner.lib
    set netlist [open $::env(HANDOFF_NETLIST)]
    set declarations {}
    set ports {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
            lappend declarations "  $direction $range$port;"
            lappend ports $port
        } elseif {[regexp {^\s*(wire|\w+_ASAP7)} $line]} {
            break
        }
    }
    close $netlist
    set wrapper [open $work_dir/model_$corner.v w]
    puts $wrapper "module model_top ([join $ports {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  $design block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work_dir/model_$corner.v
    link_design model_top

    # Apply the zero budgets without derates
    # The model already holds the derated delays.
    read_zero_budget_sdc $::env(HANDOFF_SDC) {set_driving_cell set_timing_derate}
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    # Read the flat figures
    set figures [open $work_dir/flat_$corner.txt]
    set flat {}
    while {[gets $figures line] >= 0} {
        lassign $line name kind side slack
        dict set flat "$name $kind $side" $slack
    }
    close $figures

    # Compare the model with flat timing at every port bit
    # A bit timed in one and untimed in the other fails, and so does a bit
    # that only one of them lists.
    set limit 5.0
    set failed 0
    set compared 0
    set untimed 0
    set clocks 0
    set bounded 0
    set bus_figures {}
    foreach bit [port_bits] {
        lassign $bit name kind
        set sides [expr {$kind eq "clock" ? "-" : "max min"}]
        foreach side $sides {
            set key "$name $kind $side"
            set bus [regsub {\[\d+\]$} $name ""]
            if {![dict exists $bus_figures $bus]} {
                dict set bus_figures $bus {bits {} ends 0 untimed 0 failed 0 max {} min {}}
            }
            dict set bus_figures $bus bits $name 1
            if {$kind eq "clock"} {
                set result "FAIL missing from flat record"
                if {[dict exists $flat $key]} {
                    set result clock
                }
                set flat_slack -
                set model_slack -
                set difference -
            } else {
                set model_slack [port_slack $name $kind $side]
                set flat_slack missing
                if {[dict exists $flat $key]} {
                    set flat_slack [dict get $flat $key]
                }
                set difference -
                if {$flat_slack eq "missing"} {
                    set result "FAIL missing from flat record"
                } elseif {$flat_slack eq "untimed" && $model_slack eq "untimed"} {
                    set result untimed
                } elseif {$name in $::reset_ports} {
                    set result "FAIL reset port has an arc in the model or is untimed in flat timing"
                    if {[port_has_no_arc $name] && $flat_slack ne "untimed"} {
                        set result bound
                        set model_slack "no arc"
                    }
                } elseif {$flat_slack eq "untimed" || $model_slack eq "untimed"} {
                    set result "FAIL timed in one only"
                } else {
                    set difference [format %.2f [expr {$model_slack - $flat_slack}]]
                    set result [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
                    set worst [dict get $bus_figures $bus $side]
                    if {$worst eq "" || abs($difference) > abs($worst)} {
                        dict set bus_figures $bus $side $difference
                    }
                }
            }
            dict unset flat $key
            switch -glob -- $result {
                clock { incr clocks }
                bound { incr bounded }
                untimed { incr untimed; dict update bus_figures $bus figures { dict incr figures untimed } }
                pass { incr compared }
                FAIL* { incr failed; dict update bus_figures $bus figures { dict incr figures failed } }
            }
            dict update bus_figures $bus figures { dict incr figures ends }
            puts [format "%-16s %-6s %-4s %10s %10s %8s  %s" $name $kind $side $flat_slack $model_slack $difference $result]
        }
    }
    foreach key [dict keys $flat] {
        puts [format "%-16s %-6s %-4s %10s %10s %8s  %s" {*}$key [dict get $flat $key] - - "FAIL missing from the model"]
        incr failed
    }

    # Summarize each port bus
    # The worst difference is the model's slack less the flat slack, so a
    # positive figure is an optimistic model.
    puts [format "%-12s %5s %6s %8s %10s %10s %7s" bus bits ends untimed "worst max" "worst min" failed]
    dict for {bus figures} $bus_figures {
        set worst {}
        foreach side {max min} {
            set difference [dict get $figures $side]
            if {$difference eq ""} {
                lappend worst -
            } else {
                lappend worst [format %.2f $difference]
            }
        }
        puts [format "%-12s %5d %6d %8d %10s %10s %7d" $bus [dict size [dict get $figures bits]] \
            [dict get $figures ends] [dict get $figures untimed] {*}$worst [dict get $figures failed]]
    }
    puts "handoff: $corner model within $limit ps of flat timing at $compared timed port ends,\
$untimed untimed in both,\
$bounded reset port ends bounded by the constraints alone, $clocks clock ports, $failed failed"
    exit [expr {$failed > 0}]
}

# Read one corner and the final layout
# Each timing view is written in a session that holds only its own corner.
# With several corners loaded, the fast view took the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints
set ::clock_tree_built 1
if {$view eq "abstract"} {
    read_sdc $::env(HANDOFF_SDC)
} else {
    read_zero_budget_sdc $::env(HANDOFF_SDC) {set_driving_cell}
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# A set_load after the first read stays untimed until the nets are annotated anew.
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

if {$view eq "abstract"} {
    # Write the detailed abstract
    set detail_lef $work_dir/$design.detail.lef
    write_abstract_lef $detail_lef

    # Find what lies in the notch
    # The die is the bounding square, and the rows leave its northeast quarter
    # empty. A layer with no shape wholly inside the notch (bloat aside) is
    # blocked over the L alone, so the SM can route through the notch.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set side [expr {double([[$block getDieArea] dx]) / $units}]
    set half [expr {$side / 2}]
    set notch_edge [expr {$half + 0.5}]
    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set grid_layers {M8 M9}
    set in_notch {}
    set lines [split [read [set file [open $detail_lef]]] \n]
    close $file
    set layer ""
    set section pins
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set section obstructions
        } elseif {$section eq "obstructions" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        } elseif {$section eq "obstructions" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
            if {$x0 > $notch_edge && $y0 > $notch_edge} {
                dict incr in_notch $layer
            }
        }
    }

    # Write the hand-off abstract
    # M1 to M7 are blocked as a whole, over the L where the notch is clear.
    # M8 and M9 keep the shapes of the grid, and the implant and pad layers
    # that the tool also blocks are left out. The macro takes the design's
    # name, since both designs are laid out from the same top module.
    set block_name [$block getName]
    set lef [open $out_dir/$design.lef w]
    set section pins
    foreach line $lines {
        regsub "^(\\s*(MACRO|FOREIGN|END)\\s+)${block_name}(\\s|$)" $line "\\1$design\\3" line
        if {[string trim $line] eq "OBS"} {
            set section obstructions
            puts $lef $line
            foreach layer $signal_layers {
                puts $lef "    LAYER $layer ;"
                if {[dict exists $in_notch $layer]} {
                    puts stderr "handoff: [dict get $in_notch $layer] shapes of $layer lie in the notch, so it is blocked over the whole square"
                    puts $lef "     RECT  0 0 $side $side ;"
                } else {
                    puts $lef "     RECT  0 0 $side $half ;"
                    puts $lef "     RECT  0 $half $half $side ;"
                }
            }
            set keep 0
            continue
        }
        if {$section eq "obstructions"} {
            if {[string trim $line] eq "END"} {
                set section tail
            } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
                set keep [expr {$layer in $grid_layers}]
            }
            if {!$keep && $section eq "obstructions"} {
                continue
            }
        }
        puts $lef $line
    }
    close $lef
    puts "handoff: notch clear on [expr {7 - [llength [dict keys [dict filter $in_notch key M\[1-7\]]]]}] of 7 signal layers"

    # Write the constraints as read, under the design's name
    write_sdc -no_timestamp $work_dir/$design.sdc
    set in [open $work_dir/$design.sdc]
    set out [open $out_dir/$design.sdc w]
    while {[gets $in line] >= 0} {
        puts $out [regsub "^current_design ${block_name}\$" $line "current_design $design"]
    }
    close $in
    close $out
    puts "handoff: abstract and constraints written"
} else {
    # Record the flat figures at every port bit
    set figures [open $work_dir/flat_$view.txt w]
    set timed 0
    set untimed 0
    foreach bit [port_bits] {
        lassign $bit name kind
        if {$kind eq "clock"} {
            puts $figures [list $name clock - -]
            continue
        }
        foreach side {max min} {
            set slack [port_slack $name $kind $side]
            puts $figures [list $name $kind $side $slack]
            incr [expr {$slack eq "untimed" ? "untimed" : "timed"}]
        }
    }
    close $figures
    puts "handoff: $view flat slack recorded at $timed port ends, $untimed untimed"

    # Fold the derates into the delays
    # write_timing_model drops every derate from the clock-to-output arcs, on
    # the clock and the data side alike, and keeps them only in the input
    # checks. The delays are therefore written to SDF, scaled as the
    # constraints derate them, annotated again and the derates removed. The
    # factors must follow the on-chip variation section of the constraints,
    # which the model check enforces.
    set net_factors {0.95 1.05}
    set cell_factors {0.95 1.05}
    set macro_factors {0.90 1.10}
    set macros {fakeram_256x64 fakeregfile_128x64}

    # Find the drivers of the output ports
    # Their arcs and the wires to the ports are left to the delay calculator.
    # Given an annotated driver, the model writer adds its own load table on
    # top and counts the port load twice (some 14 ps at SS). Their share of the
    # derate, about 2 ps at SS, stays out of the output arcs.
    set port_drivers {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [all_outputs]] -filter "direction == output"] {
        dict set port_drivers [get_full_name [$pin instance]] 1
    }

    # Write and scale the delays
    set sdf $work_dir/${design}_$view.sdf
    write_sdf -digits 4 -include_arcs_from_outputs -compute_unused_arcs $sdf
    set in [open $sdf]
    set out [open $sdf.derated w]
    set block {}
    set depth 0
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$depth && ![regexp {^\s*\(CELL\s*$} $line]} {
            puts $out $line
            continue
        }
        lappend block $line
        incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
        if {$depth > 0} {
            continue
        }
        regexp {\(CELLTYPE "([^"]+)"\)} [join [lrange $block 0 2]] -> cell_type
        regexp {\(INSTANCE\s*([^)]*)\)} [join [lrange $block 0 3]] -> instance
        if {[dict exists $port_drivers $instance]} {
            set block {}
            continue
        }
        foreach row $block {
            if {[regexp {\((IOPATH|INTERCONNECT) \S+ (\S+)} $row -> kind to]} {
                if {$kind eq "INTERCONNECT"} {
                    if {[string first / $to] < 0} {
                        continue
                    }
                    lassign $net_factors early late
                } else {
                    lassign [expr {$cell_type in $macros ? $macro_factors : $cell_factors}] early late
                }
                set scaled_row ""
                set at 0
                foreach {whole min max} [regexp -all -inline -indices {\(([-0-9.e]+)::([-0-9.e]+)\)} $row] {
                    append scaled_row [string range $row $at [lindex $whole 0]-1]
                    append scaled_row [format "(%.4f::%.4f)" [expr {[string range $row {*}$min] * $early}] \
                        [expr {[string range $row {*}$max] * $late}]]
                    set at [expr {[lindex $whole 1] + 1}]
                }
                set row "$scaled_row[string range $row $at end]"
                incr scaled
            }
            puts $out $row
        }
        set block {}
    }
    close $in
    close $out
    read_sdf $sdf.derated
    unset_timing_derate
    file delete $sdf $sdf.derated
    puts "handoff: $view delays derated on $scaled arcs, [dict size $port_drivers] port drivers left as calculated"
    report_annotated_delay -to_out_ports

    # Leave the reset ports out of the model
    # Their bound is a set_max_delay with -ignore_clock_latency, which the
    # model writer turns into a setup check against the clock pin with the
    # block's own clock arrival inside it, some 280 ps optimistic. The bound
    # stays in the constraints view and the integration notes instead.
    set_false_path -from [get_ports $reset_ports]

    # Write the timing model of this corner
    write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
    puts "handoff: $view view written"
}
