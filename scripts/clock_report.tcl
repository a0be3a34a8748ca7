#!/usr/bin/env tclsh
# Clock and cell report

# Restart under OpenROAD when run from the shell
# OpenROAD passes no arguments to a script, so they travel in the environment.
if {[info commands read_def] eq ""} {
    set ::env(CLOCK_REPORT_ARGS) $argv
    set status [catch {
        exec openroad -no_init -no_splash -threads 4 -exit [file normalize [info script]] >@ stdout 2>@ stderr
    } message options]
    if {$status == 0} {
        exit 0
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        exit [lindex $code 2]
    }
    puts stderr "clock_report: $message"
    exit 2
}

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# Read the options
set options [dict create \
    design soapberry_tc \
    def $root/build/pnr/final.def \
    spef "" \
    sdc $root/constraints/soapberry_tc.func.sdc \
    platform $flow_home/platforms/asap7 \
    json $root/build/checks/clock_report.json \
    clock core_clk \
    macros 24 \
    max-skew 80 \
    max-insertion 350 \
    max-hold-share 10 \
    max-slvt-share 28 \
    hold-pattern {^hold[0-9]+$}]
set words [expr {[info exists ::env(CLOCK_REPORT_ARGS)] ? $::env(CLOCK_REPORT_ARGS) : $argv}]
if {[llength $words] % 2} {
    puts stderr "clock_report: options come in pairs, such as --def FILE; known: [dict keys $options]"
    exit 2
}
foreach {name value} $words {
    set key [string range $name 2 end]
    if {![string match --* $name] || ![dict exists $options $key]} {
        puts stderr "clock_report: unknown option $name; known: [lmap key [dict keys $options] {string cat -- $key}]"
        exit 2
    }
    dict set options $key $value
}
foreach key {def spef sdc platform json} {
    if {[dict get $options $key] ne ""} {
        dict set options $key [file join [pwd] [dict get $options $key]]
    }
}
foreach key {def sdc} {
    if {![file exists [dict get $options $key]]} {
        puts "clock_report: [dict get $options $key] is missing"
        puts "clock_report: 0 passed, 1 failed"
        exit 1
    }
}

# Name a file for the report
# The report goes out with the hand-off views, so a file in the repository,
# its build folder or the flow is named relative to that folder and no path
# of the machine that ran it appears.
proc report_path {path} {
    global root flow_home
    set parts [file split [file normalize $path]]
    foreach {base name} [list $root {} $root/build build $flow_home {$FLOW_HOME}] {
        set prefix [file split [file dirname [file normalize [file join $base x]]]]
        if {[lrange $parts 0 [llength $prefix]-1] eq $prefix} {
            return [file join {*}$name {*}[lrange $parts [llength $prefix] end]]
        }
    }
    return $path
}

set passed 0
set failed 0
set figures [dict create]

proc item {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
    puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc figure {key value} {
    global figures
    dict set figures $key $value
}

# Keep the kit's known Liberty complaints out of the report
suppress_message STA 1212

# Read the kit and the layout
set platform [dict get $options platform]
set macro_names {fakeram_256x64 fakeregfile_128x64}
puts "clock_report: reading the LEFs and the slow Liberty of [report_path $platform]"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}

# The first library sets the time unit, so LVT (in ps) goes first.
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*] 0]
    }
}
foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
}

puts "clock_report: design [dict get $options design]"
figure design [dict get $options design]
puts "clock_report: reading [report_path [dict get $options def]]"
read_def [dict get $options def]
figure def [report_path [dict get $options def]]

# Read the functional constraints
puts "clock_report: reading [report_path [dict get $options sdc]]"
read_sdc [dict get $options sdc]
figure sdc [report_path [dict get $options sdc]]

# Annotate parasitics
if {[dict get $options spef] ne ""} {
    puts "clock_report: reading parasitics from [report_path [dict get $options spef]]"
    read_spef [dict get $options spef]
    figure parasitics [report_path [dict get $options spef]]
} else {
    puts "clock_report: no SPEF given, so parasitics are estimated from placement (clock wires on M5)"
    puts "clock_report: note: placement estimates of clock wires read below extracted ones, so the clock figures are optimistic"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    figure parasitics estimated
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Clock arrival at a pin
# Returns the early and late arrival of the clock's rising edge as a rise at
# the pin, in ps, or "" where none arrives. Every sink of this design is
# rising-edge triggered. The report uses their midpoint, which leaves out
# the OCV derates as the tree builder does.
proc rise_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]
                && $name eq $clock && $edge eq "^"} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Record a sink's arrival
proc add_sink {name early late} {
    global sinks spread
    dict set sinks $name [expr {($early + $late) / 2.0}]
    if {![llength $spread]} {
        set spread [list $early $late]
    }
    set spread [list [expr {min($early, [lindex $spread 0])}] [expr {max($late, [lindex $spread 1])}]]
}

# Internal clock latency of a macro
# Liberty gives it as min_ and max_clock_tree_path arcs. Returns the largest
# value of those tables in ps, or "" where the view has no such arc.
proc internal_latency {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set scale 1e-9
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] && $unit eq "ps"} {
        set scale 1e-12
    }
    set values {}
    set start 0
    while {[regexp -start $start -indices {(min|max)_clock_tree_path} $text match]} {
        set start [expr {[lindex $match 1] + 1}]
        if {[regexp -start $start {values\s*\(([^)]*)\)} $text -> numbers]} {
            foreach number [regexp -all -inline {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?} $numbers] {
                lappend values [sta::time_sta_ui [expr {$number * $scale}]]
            }
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

set clock [dict get $options clock]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Tell whether a tree stands on the clock
set clock_net [[$block findBTerm $clock] getNet]
set direct [llength [$clock_net getITerms]]
if {$direct > 64} {
    puts "clock_report: note: $clock drives $direct pins straight from its port, which suggests that no clock tree is built yet"
}

# Macro internal latencies from their Liberty
puts "clock_report: macro internal clock latency, from each macro's Liberty"
set internal [dict create]
set clock_ports [dict create]
foreach macro $macro_names {
    set cell [lindex [get_lib_cells */$macro] 0]
    dict set clock_ports $macro [lmap port [get_lib_pins -of_objects $cell] {
        expr {[get_property $port is_clock] ? [get_name $port] : [continue]}
    }]
    set library [get_property [$cell liberty_library] filename]
    set latency [internal_latency $library]
    if {$latency eq ""} {
        puts [format "  %-20s 0 ps: %s has no clock_tree_path arc, so the internal latency is 0" $macro [file tail $library]]
        set latency 0.0
    } else {
        puts [format "  %-20s %.1f ps from the clock_tree_path arcs of %s" $macro $latency [file tail $library]]
    }
    dict set internal $macro $latency
}
figure macro_internal_latency_ps $internal

# Arrival at every macro clock pin
puts "clock_report: clock arrival at the macro clock pins (slow corner, midway between early and late)"
puts [format "  %-44s %-5s %10s %10s %10s" instance pin "pin ps" "internal" "total ps"]
set sinks [dict create]
set spread {}
set macro_rows {}
set macro_count 0
set macro_instances [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macro_count
    set name [$inst getName]
    dict set macro_instances $name 1
    foreach pin_name [dict get $clock_ports [$master getName]] {
        set pin [sta::find_pin $name/$pin_name]
        set times [rise_arrival $pin $clock]
        if {$times eq ""} {
            lappend unclocked "$name/$pin_name"
            puts [format "  %-44s %-5s %10s" $name $pin_name "no $clock"]
            continue
        }
        set latency [dict get $internal [$master getName]]
        lassign $times early late
        add_sink "$name/$pin_name" [expr {$early + $latency}] [expr {$late + $latency}]
        set arrival [expr {($early + $late) / 2.0}]
        set total [expr {$arrival + $latency}]
        lappend macro_rows [dict create instance $name pin $pin_name arrival_ps [format %.1f $arrival] \
            internal_ps [format %.1f [dict get $internal [$master getName]]] total_ps [format %.1f $total]]
        puts [format "  %-44s %-5s %10.1f %10.1f %10.1f" $name $pin_name $arrival \
            [dict get $internal [$master getName]] $total]
    }
}
set macro_pins [dict size $sinks]
figure macro_clock_pins $macro_rows
item "macro clock pins" [expr {$macro_count == [dict get $options macros] && ![llength $unclocked] && $macro_pins > 0}] \
    [format "%d clock pins on %d macros (expected %d macros), %d without %s%s" $macro_pins $macro_count \
        [dict get $options macros] [llength $unclocked] $clock \
        [expr {[llength $unclocked] ? ", such as [lrange $unclocked 0 2]" : ""}]]

# Arrival at every flip-flop of the clock
set flops 0
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[dict exists $macro_instances [get_full_name [$pin instance]]]} {
        continue
    }
    set times [rise_arrival $pin $clock]
    if {$times eq ""} {
        continue
    }
    add_sink [get_full_name $pin] {*}$times
    incr flops
}
puts "clock_report: $clock reaches $flops flip-flops and $macro_pins macro clock pins"

# Skew and insertion delay over flip-flops and macro clock pins
if {[dict size $sinks]} {
    set ranked [lsort -real -stride 2 -index 1 $sinks]
    lassign [lrange $ranked 0 1] earliest_pin earliest
    lassign [lrange $ranked end-1 end] latest_pin latest
    set skew [expr {$latest - $earliest}]
    figure skew_ps [format %.1f $skew]
    figure insertion_ps [format %.1f $latest]
    figure earliest_ps [format %.1f $earliest]
    figure flops $flops
    item "core skew" [expr {$skew <= [dict get $options max-skew]}] \
        [format "%.1f ps over %d flip-flops and %d macro clock pins (limit %s ps), earliest %.1f ps at %s, latest %.1f ps at %s" \
            $skew $flops $macro_pins [dict get $options max-skew] $earliest $earliest_pin $latest $latest_pin]
    item "insertion delay" [expr {$latest <= [dict get $options max-insertion]}] \
        [format "%.1f ps at %s (limit %s ps)" $latest $latest_pin [dict get $options max-insertion]]
    lassign $spread early late
    figure ocv_spread_ps [format %.1f [expr {$late - $early}]]
    puts [format "clock_report: with the derates of the SDC, arrivals range from %.1f ps early to %.1f ps late (%.1f ps)" \
        $early $late [expr {$late - $early}]]
} else {
    item "core skew" 0 "no sink of $clock has a clock arrival"
    item "insertion delay" 0 "no sink of $clock has a clock arrival"
}

# Count cell area by kind
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    switch -glob -- [$master getType] {
        BLOCK* {
            set macro_area [expr {$macro_area + $area}]
        }
        CORE_WELLTAP {
            set tap_area [expr {$tap_area + $area}]
        }
        CORE_SPACER {
        }
        default {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
            if {[string match *_SL [$master getName]]} {
                incr slvt_count
            }
            if {[regexp -- [dict get $options hold-pattern] [$inst getName]]} {
                set hold_area [expr {$hold_area + $area}]
                incr hold_count
            }
        }
    }
}

# Hold buffer share
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
figure hold_buffers $hold_count
figure hold_buffer_area_um2 [format %.2f $hold_area]
figure standard_cell_area_um2 [format %.2f $cell_area]
figure hold_buffer_share_pct [format %.2f $hold_share]
item "hold buffers" [expr {$cell_area > 0 && $hold_share <= [dict get $options max-hold-share]}] \
    [format "%.2f%% of standard-cell area (limit %s%%): %d cells named like %s, %.1f of %.1f um2; taps, fillers and decaps left out" \
        $hold_share [dict get $options max-hold-share] $hold_count [dict get $options hold-pattern] $hold_area $cell_area]

# SLVT share
set slvt_share [expr {$cell_count > 0 ? 100.0 * $slvt_count / $cell_count : 100.0}]
figure cells $cell_count
figure slvt_cells $slvt_count
figure slvt_share_pct [format %.2f $slvt_share]
item "SLVT cells" [expr {$cell_count > 0 && $slvt_share <= [dict get $options max-slvt-share]}] \
    [format "%.2f%% of standard cells (limit %s%%): %d of %d masters end in _SL" \
        $slvt_share [dict get $options max-slvt-share] $slvt_count $cell_count]

# Outline from the rows
# The core is the rows' bounding square less its northeast quarter. The notch
# is found from the rows that pass it, because rows are cut at macros. Its
# corner lies one core margin inside the square's middle, so the shape check
# allows 5% of the side there.
set rows [$block getRows]
set x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set middle_y [expr {($y0 + $y1) / 2}]
set notch_x [tcl::mathfunc::max {*}[lmap row $rows {
    expr {[[$row getBBox] yMin] >= $middle_y ? [[$row getBBox] xMax] : $x0}
}]]
set notch_y [tcl::mathfunc::max {*}[lmap row $rows {
    expr {[[$row getBBox] xMax] > $notch_x ? [[$row getBBox] yMax] : $y0}
}]]
set width [expr {double($x1 - $x0) / $units}]
set height [expr {double($y1 - $y0) / $units}]
set core_area [expr {$width * $height - double($x1 - $notch_x) * ($y1 - $notch_y) / $units / $units}]
set side [expr {max($width, $height)}]
set offset_x [expr {abs(($notch_x - ($x0 + $x1) / 2.0) / $units)}]
set offset_y [expr {abs(($notch_y - ($y0 + $y1) / 2.0) / $units)}]
set l_shaped [expr {abs($width - $height) <= 0.01 * $side && $offset_x <= 0.05 * $side && $offset_y <= 0.05 * $side}]
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area : 0.0}]
figure core_side_um [format %.3f $side]
figure notch_um [list [format %.3f [expr {double($notch_x) / $units}]] [format %.3f [expr {double($notch_y) / $units}]]]
figure core_area_um2 [format %.1f $core_area]
figure cell_area_um2 [format %.1f $cell_area]
figure tap_area_um2 [format %.1f $tap_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_pct [format %.2f $utilization]
item "core outline" $l_shaped \
    [format "rows span %.3f x %.3f um with the notch corner at (%.3f, %.3f) um, %.3f um off the middle; L area %.1f um2" \
        $width $height [expr {double($notch_x) / $units}] [expr {double($notch_y) / $units}] \
        [expr {max($offset_x, $offset_y)}] $core_area]
puts [format "clock_report: utilization %.2f%% of the L-shaped core (50%% at freeze): cells %.1f, taps %.1f and macros %.1f over %.1f um2" \
    $utilization $cell_area $tap_area $macro_area $core_area]

# Write the figures
package require json::write
set json [dict get $options json]
file mkdir [file dirname $json]
set entries {}
dict for {key value} $figures {
    switch -- $key {
        macro_clock_pins {
            set text [json::write array {*}[lmap row $value {
                json::write object {*}[dict map {field entry} $row {
                    expr {[string is double -strict $entry] ? $entry : [json::write string $entry]}
                }]
            }]]
        }
        macro_internal_latency_ps {
            set text [json::write object {*}[dict map {field entry} $value { format %.1f $entry }]]
        }
        notch_um {
            set text [json::write array {*}$value]
        }
        default {
            set text [expr {[string is double -strict $value] ? $value : [json::write string $value]}]
        }
    }
    lappend entries $key $text
}
lappend entries passed $passed failed $failed
set stream [open $json w]
puts $stream [json::write object {*}$entries]
close $stream
puts "clock_report: figures written to [report_path $json]"

puts "clock_report: $passed passed, $failed failed"
exit [expr {$failed > 0}]
