# Static drop of the placed design

set output $::env(DROP_DIR)
file mkdir $output
set report [open $output/placed_drop.rpt w]
set failures 0

proc note {line} {
    puts $::report $line
    flush $::report
    puts "placed_drop: $line"
}

proc fail {line} {
    note "FAIL $line"
    incr ::failures
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Read the typical corner's libraries and the placed design
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set design $::env(DROP_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $design
}
read_sdc $::env(DROP_SDC)
note "design $design"

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Read the drop limit and the macros' power
set limits_text [read_text $::env(DROP_LIMITS)]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_percent]} {
    fail "no ir_drop_pct in $::env(DROP_LIMITS)"
    set limit_percent 0
}
set macro_watts {}
foreach {-> cell milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $limits_text] {
    dict set macro_watts $cell [expr {$milliwatts * 1e-3}]
}

# Set the wire RC and estimate parasitics from placement
# The platform leaves M8 and M9 without resistance, which stops the solver,
# so they take the values of the flow's final report.
source $::env(SET_RC_TCL)
source [file join [file dirname [file normalize [info script]]] final_rc.tcl]
estimate_parasitics -placement

# Set the switching activity
# Without a workload's SAIF every input toggles at a default rate, which
# gives a figure for the grid but not the workload's own.
set activity [expr {[info exists ::env(DROP_ACTIVITY)] ? $::env(DROP_ACTIVITY) : ""}]
if {$activity eq ""} {
    set_power_activity -input -activity 0.1
    note "activity: default 0.1 on every input, no workload"
} elseif {![file exists $activity]} {
    fail "activity file $activity is missing"
} else {
    read_saif -scope $::env(DROP_ACTIVITY_SCOPE) $activity
    note "activity from $activity, scope $::env(DROP_ACTIVITY_SCOPE)"
}
report_activity_annotation

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $macro_watts $cell]} {
        set library_watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
        lappend macros [$inst getName] $library_watts [dict get $macro_watts $cell]
    }
}
if {[dict size $macro_watts] > 0 && [llength $macros] == 0} {
    fail "no macro of [dict keys $macro_watts] in the design"
}

# Set the rail voltages
set supply_volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Find the corner quarter
# The corner is the southwest quarter of the core's bounding box, which the
# L's two arms share.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] \
    [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]]
set middle_x [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
set middle_y [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2}]
note [format "core box (%.2f, %.2f) to (%.2f, %.2f), corner quarter below x %.2f and y %.2f" \
    {*}$core_box $middle_x $middle_y]

proc worst_drops {voltage_file rail_volts} {
    set file [open $voltage_file]
    gets $file
    set worst [dict create core {-1 0 0 {} 0} corner {-1 0 0 {} 0} sum 0.0]
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {abs($volts - $rail_volts)}]
        dict set worst sum [expr {[dict get $worst sum] + $drop}]
        set regions core
        if {$x < $::middle_x && $y < $::middle_y} {
            lappend regions corner
        }
        foreach region $regions {
            lassign [dict get $worst $region] worst_drop worst_x worst_y worst_inst count
            if {$drop > $worst_drop} {
                lassign [list $drop $x $y $inst] worst_drop worst_x worst_y worst_inst
            }
            dict set worst $region [list $worst_drop $worst_x $worst_y $worst_inst [incr count]]
        }
    }
    close $file
    return $worst
}

# Find how the solver takes a macro's power
# Some builds of the solver replace the library's power of an instance with
# the power set for it, and others add the two. VDD is solved on its own pins
# with and without the macros set to zero: adding zero leaves every drop as it
# was, and replacing lowers their sum.
set macro_total 0.0
set library_total 0.0
foreach {name library_watts watts} $macros {
    set macro_total [expr {$macro_total + $watts}]
    set library_total [expr {$library_total + $library_watts}]
}
set replaces 1
if {[llength $macros] > 0} {
    set drops {}
    foreach trial {library zero} {
        if {$trial eq "zero"} {
            foreach {name library_watts watts} $macros {
                set_pdnsim_inst_power -inst $name -power 0
            }
        }
        set trial_file $output/VDD.$trial.csv
        if {[catch {analyze_power_grid -net VDD -voltage_file $trial_file} message]} {
            fail "VDD: the trial without feed points stopped: $message"
            break
        }
        lappend drops [dict get [worst_drops $trial_file $supply_volts] sum]
    }
    if {[llength $drops] == 2} {
        set ratio [expr {[lindex $drops 1] / max([lindex $drops 0], 1e-12)}]
        set replaces [expr {$ratio < 0.999}]
        note [format "solver %s the library's power of an instance: VDD summed drop %.3f of that with the macros' library power once they are set to zero" \
            [expr {$replaces ? "replaces" : "adds to"}] $ratio]
    }
}

# Add the macros' specified power
foreach {name library_watts watts} $macros {
    set_pdnsim_inst_power -inst $name -power [expr {$replaces ? $library_watts + $watts : $watts}]
}
set library_power [lindex [sta::design_power [sta::cmd_scene]] 3]
note [format "power: %.1f mW from the libraries (%.1f mW in the macros) and %.1f mW specified for %d macros, %.1f mW in all" \
    [expr {$library_power * 1e3}] [expr {$library_total * 1e3}] [expr {$macro_total * 1e3}] [expr {[llength $macros] / 3}] \
    [expr {($library_power + $macro_total) * 1e3}]]

# Solve each rail on its feed points
set sources_text [read_text $::env(DROP_SOURCES)]
set results {}

foreach net {VDD VSS} {
    set rail_volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        fail "$net: no such net"
        continue
    }

    # Check every feed point against the rail's straps
    # A point off the straps would be moved to the nearest node by the
    # solver without a word, so it fails the rail here.
    if {![regexp -line "^\\s*sources\\.$net\\s*=\\s*(.*)\$" $sources_text -> point_text]} {
        fail "$net: no feed points in $::env(DROP_SOURCES)"
        continue
    }
    set straps {}
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend straps [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set lines {}
    set off_strap 0
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $point_text] {
        set width 0
        set point_x [expr {round($x * $units)}]
        set point_y [expr {round($y * $units)}]
        foreach {strap_layer x0 y0 x1 y1} $straps {
            if {$strap_layer eq $layer && $point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
                set width [expr {min($x1 - $x0, $y1 - $y0) / $units}]
                break
            }
        }
        if {$width == 0} {
            incr off_strap
            continue
        }
        lappend lines [format "%.4f, %.4f, %.4f, %g" $x $y $width $rail_volts]
    }
    if {$off_strap > 0} {
        fail "$net: $off_strap feed points lie on no strap of the rail"
        continue
    }
    if {[llength $lines] == 0} {
        fail "$net: no feed points"
        continue
    }
    set source_file $output/$net.sources.csv
    set file [open $source_file w]
    puts $file [join $lines \n]
    close $file
    note "$net: [llength $lines] feed points from $::env(DROP_SOURCES)"

    # Solve the rail
    set voltage_file $output/$net.voltage.csv
    file delete $voltage_file
    if {[catch {analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file} message]} {
        fail "$net: the analysis stopped: $message"
        continue
    }
    if {![file exists $voltage_file]} {
        fail "$net: the analysis wrote no voltages"
        continue
    }

    # Find the worst drop over the core and over the corner quarter
    set worst [worst_drops $voltage_file $rail_volts]

    foreach region {core corner} {
        lassign [dict get $worst $region] drop x y inst count
        if {$count == 0} {
            fail "$net $region: no terminals analysed"
            continue
        }
        set percent [expr {100.0 * $drop / $supply_volts}]
        set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend results [list $net $region $percent [expr {$drop * 1e3}] $x $y $inst $verdict]
        note [format "%s %s: %s worst %.2f%% (%.1f mV) at (%.2f, %.2f) um, %s, limit %g%%" \
            $net $region $verdict $percent [expr {$drop * 1e3}] $x $y $inst $limit_percent]
    }
}

# Summarize
foreach net {VDD VSS} {
    if {[llength [lsearch -all -index 0 $results $net]] != 2} {
        fail "$net: not analysed over both regions"
    }
}
if {$failures == 0} {
    note "PASS: every rail within $limit_percent% over the core and the corner quarter"
} else {
    note "FAIL: $failures failures"
}
close $report
exit [expr {$failures == 0 ? 0 : 1}]
