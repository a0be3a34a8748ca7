# Stage reports

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set output $::env(PNR_DIR)
set_propagated_clock [all_clocks]
puts "report_stage: $stage from $::env(REPORT_ODB)"

# Parasitics for the stage
switch -- $stage {
    cts {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    final {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
        }
    }
}

# Count cells and area
# Hold repair names its cells hold*, and the area limit counts them against
# the standard cells without taps, fill and decaps.
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters $name
    }
}
puts [format "report_stage: %d standard cells, %.1f um2, SLVT %.1f%% of cells" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts [format "report_stage: %d hold cells, %.1f um2, %.2f%% of standard-cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts "report_stage: hold cells by master: [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]"

# Count the scan enable tree
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set depth 0
set widest 0
while {[llength $scan_nets] > 0} {
    set next {}
    foreach net $scan_nets {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                incr buffers
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
    }
    set scan_nets $next
    incr depth
}
puts "report_stage: scan_en tree of $buffers buffers, $depth levels, fanout up to $widest"

# Report clocks at each corner
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}

# Spread of the core clock over flip-flops and macro pins
# Each sink counts at the midpoint of its early and late arrival, which
# takes the derates out, so the spread is the tree's own skew.
foreach corner {slow fast} {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            continue
        }
        set latency [expr {($early + $late) / 2.0}]
        if {[get_property $pin name] in {clk rclk wclk}} {
            lappend macros $latency
        } else {
            lappend flops $latency
        }
    }
    set all [concat $flops $macros]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "report_stage: core_clk at %s: %d flops %.1f to %.1f ps (mean %.1f), %d macro pins %.1f to %.1f ps, skew %.1f ps" \
        $corner [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean \
        [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Report setup and hold
foreach corner {slow fast} {
    foreach check {max min} {
        puts "report_stage: worst [expr {$check eq "max" ? "setup" : "hold"}] paths at $corner"
        report_checks -path_delay $check -corner $corner -format summary -group_path_count 1 -digits 1
    }
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout slew cap} -digits 1 > $output/${stage}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout slew cap} -digits 1 > $output/${stage}_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout slew cap} -digits 1 > $output/${stage}_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $output/${stage}_electrical.rpt
puts "report_stage: wrote $output/${stage}_*.rpt"
