# Core clock paths

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
puts "clock_paths: $stage from $::env(REPORT_ODB)"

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

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Midpoint of early and late arrival of the rising core clock, slow corner
# The tree has no inverters, so the edge stays a rise down to every sink.
proc latency {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc middle {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Collect the sinks
# Flip-flops and macro clock pins count alike, as in the clock report.
set sinks [dict create]
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set arrival [latency $name]
    if {$arrival ne ""} {
        dict set sinks $name $arrival
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL" && ![dict exists $sinks $name]} {
            set arrival [latency $name]
            if {$arrival ne ""} {
                dict set sinks $name $arrival
            }
        }
    }
}
set ranked [lsort -real -stride 2 -index 1 $sinks]
puts [format "clock_paths: %d sinks from %.1f to %.1f ps" [dict size $sinks] [lindex $ranked 1] [lindex $ranked end]]

# Trace a sink back to the clock port
# Each row is a cell with its delay and the wire that it drives towards the
# sink, with that wire's delay and its Manhattan length.
proc trace {sink} {
    global block
    set rows {}
    set load [$block findITerm $sink]
    while 1 {
        set net [$load getNet]
        set load_arrival [latency [$load getName /]]
        lassign [middle $load] load_x load_y
        set output [driver $net]
        if {$output eq ""} {
            set port [lindex [$net getBTerms] 0]
            set box [$port getBBox]
            set length [expr {abs([$box xMin] - $load_x) + abs([$box yMin] - $load_y)}]
            lappend rows [list port [$port getName] 0.0 0.0 $load_arrival [microns $length] 1]
            break
        }
        set inst [$output getInst]
        set input [clock_input $inst]
        set out_arrival [latency [$output getName /]]
        lassign [middle $output] x y
        set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
        lappend rows [list [[$inst getMaster] getName] [$inst getName] \
            [expr {$out_arrival - [latency [$input getName /]]}] $out_arrival \
            [expr {$load_arrival - $out_arrival}] [microns $length] [expr {[llength [$net getITerms]] - 1}]]
        set load $input
    }
    return [lreverse $rows]
}

proc report_path {sink} {
    puts [format "clock_paths: %s at %.1f ps" $sink [latency $sink]]
    puts [format "  %-22s %-48s %7s %7s %7s %7s %4s" cell instance delay arrival wire length fan]
    set rows [trace $sink]
    foreach row $rows {
        puts [format "  %-22s %-48s %7.1f %7.1f %7.1f %7.1f %4d" {*}$row]
    }

    # Split at the branch buffer
    set branch [lsearch -index 1 $rows core_clk_trunk_branch]
    set below [lrange $rows [expr {$branch + 1}] end]
    set trunk_wire [expr {[lindex $rows 0 4] + [lindex $rows 1 4]}]
    set trunk_cells [expr {[lindex $rows 1 2] + [lindex $rows $branch 2]}]
    set cells [tcl::mathop::+ 0.0 {*}[lmap row $below {lindex $row 2}]]
    set wires [tcl::mathop::+ [lindex $rows $branch 4] {*}[lmap row [lrange $below 0 end-1] {lindex $row 4}]]
    puts [format "clock_paths: port and trunk wire %.1f ps, root and branch %.1f ps, %d cells below the branch %.1f ps, wires between them %.1f ps, leaf wire %.1f ps" \
        $trunk_wire $trunk_cells [llength $below] $cells $wires [lindex $rows end 4]]
}

# Trace the latest and the earliest sink
# CLOCK_PATH_SINKS names other sinks to trace.
set traced [list [lindex $ranked end-1] [lindex $ranked 0]]
if {[info exists ::env(CLOCK_PATH_SINKS)] && $::env(CLOCK_PATH_SINKS) ne ""} {
    set traced $::env(CLOCK_PATH_SINKS)
}
foreach sink $traced {
    report_path $sink
}

# Compare the branch buffer with the sinks' spread
set xs {}
set ys {}
set sums {}
set differences {}
foreach sink [dict keys $sinks] {
    lassign [middle [$block findITerm $sink]] x y
    lappend xs $x
    lappend ys $y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
}
set count [llength $xs]
set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
lassign [[$block findInst core_clk_trunk_branch] getLocation] branch_x branch_y
puts [format "clock_paths: branch at (%.1f, %.1f) um, sink centroid (%.1f, %.1f) um, least longest distance at (%.1f, %.1f) um" \
    [microns $branch_x] [microns $branch_y] \
    [microns [expr {[tcl::mathop::+ {*}$xs] / double($count)}]] [microns [expr {[tcl::mathop::+ {*}$ys] / double($count)}]] \
    [microns [expr {($sum + $difference) / 2}]] [microns [expr {($sum - $difference) / 2}]]]

# Rank the clock gates by their latest register
# Registers with no gate above them count under the branch.
proc gate_above {iterm} {
    while 1 {
        set output [driver [$iterm getNet]]
        if {$output eq ""} {
            return port
        }
        set inst [$output getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "core_clk_trunk_branch"} {
            return [$inst getName]
        }
        set iterm [clock_input $inst]
    }
}
set groups [dict create]
dict for {sink arrival} $sinks {
    dict lappend groups [gate_above [$block findITerm $sink]] $arrival
}
set latest {}
dict for {gate arrivals} $groups {
    lappend latest [list $gate [llength $arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
foreach entry [lrange [lsort -real -decreasing -index 2 $latest] 0 11] {
    lassign $entry gate size last mean
    puts [format "clock_paths: %-56s %4d sinks, latest %.1f ps, mean %.1f ps" $gate $size $last $mean]
}
