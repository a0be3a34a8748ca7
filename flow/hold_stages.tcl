# Hold at named ends, stage by stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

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

# Report each end at the fast corner
# HOLD_ENDS_FILE holds one pin name a line.
set ends_file [open $::env(HOLD_ENDS_FILE)]
set ends [split [string trim [read $ends_file]] \n]
close $ends_file
foreach end $ends {
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -corner fast] 0]
    puts [format "hold_stages: %-12s slack %5.1f ps, arrival %5.1f ps, required %5.1f ps, from %s to %s" $stage \
        [get_property $path slack] [get_property $path arrival] [get_property $path required] \
        [get_full_name [get_property $path startpoint]] $end]
}
