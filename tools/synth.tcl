# Soapberry-TC synthesis

lassign $argv out_dir sdc_file mults
set rtl_files [lrange $argv 3 end]
set top soapberry_tc
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "synthesis: $top with MULTS=$mults from [llength $rtl_files] files into $out_dir"

# Read the slow corner
# LVT comes first because the first library gives the time unit and the flops. The macros' views are in ns, so they go last.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
read_liberty $libs
set library_list [open $out_dir/liberty.txt w]
puts $library_list [join $libs \n]
close $library_list

# Bar cells
# Only DFFHQNx1 of the first Vt may hold a register, so that the scan swap can replace every flop by SDFHx1.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Set up the build
# The sign-off register check pairs every register of the RTL with a flop, so none is merged or dropped.
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        puts "synthesis: define $define"
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines -parameter MULTS=$mults $rtl_files
link_design

# Keep the clock gates
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synthesis: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the constraints
# Port budgets count from the registers' mean clock arrival, so the clocks arrive at 0 here.
# Left to its own estimate, synthesis would charge a whole clock tree to every output.
read_sdc -read_dir /opt/signoff $sdc_file
set_clock_latency 0 [all_clocks]

# Cut the reset pins
# Synthesis gives each pin a single required time, so the bound on a reset pin reached the internal reset tree
# through the shared bypass gate and showed it 60 ps late on a 5 ns clock. The pins are a gate or two from the
# synchronizers, and the flow and sign-off still time them against the bound.
set_false_path -from [get_ports {core_rst_n ring_rst_n}]

# Synthesize
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_results

# Write the netlist
write_netlist -flat -paths $out_dir/$top.v

# Write the constraints
# The flow copies the SDC into its own folder, so the shared file is pasted in where the mode file sources it.
set sdc_dir [file dirname [file normalize $sdc_file]]
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set sdc [open $out_dir/$top.sdc w]
foreach line $lines {
    if {[regexp {^source .*\m(soapberry_tc\.\w+\.tcl)\]$} $line -> shared]} {
        set part [open $sdc_dir/$shared]
        puts -nonewline $sdc [read $part]
        close $part
    } else {
        puts $sdc $line
    }
}
close $sdc

# Report cells and timing
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -no_wires -path_count 50 > $out_dir/paths.txt
report_checks -no_wires -path_count 100000 -format end > $out_dir/endpoints.txt

# Count cells by unit
# Cells are named by their instance path, so the first level gives the unit and u_step_pipe is split one level further.
set cell_count 0
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
        continue
    }
    if {![info exists area_of($cell)]} {
        set area_of($cell) [get_property [lindex [get_lib_cells */$cell] 0] area]
    }
    set path [split $name .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {$unit eq "u_step_pipe" && [llength $path] > 2} {
        set unit u_step_pipe.[lindex $path 1]
    }
    if {![info exists area($unit)]} {
        foreach count {cells flops macros area} {
            set ${count}($unit) 0
        }
    }
    set area($unit) [expr {$area($unit) + $area_of($cell)}]
    if {[string match fake* $cell]} {
        incr macros($unit)
        continue
    }
    incr cells($unit)
    incr cell_count
    if {[string match DFF* $cell]} {
        incr flops($unit)
    }
    regexp {_ASAP7_75t_(\w+)$} $cell -> vt
    incr vt_count($vt)
}
close $netlist
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-34s %8s %8s %8s %12s" unit cells flops macros "area (um2)"]
foreach unit [lsort [array names area]] {
    puts $report [format "%-34s %8d %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $macros($unit) $area($unit)]
}
puts $report [format "%-34s %8d" "standard cells" $cell_count]
foreach vt [lsort [array names vt_count]] {
    puts $report [format "%-34s %8d %7.1f%%" "Vt $vt" $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cell_count}]]
}
close $report

# Summarize paths
# Logic depth counts the cells between the launching flop or input and the endpoint.
proc summarize_paths {report summary {label ""}} {
    set paths [open $report]
    while {[gets $paths line] >= 0} {
        if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> end slack]} {
            set depth 0
        } elseif {[regexp {^Startpoint ([^\s,]+)} $line -> start]} {
            if {[regsub {/CLK$} $start {} start]} {
                set depth -1
            }
        } elseif {[string match "* -> *" $line]} {
            incr depth
        } elseif {[string match "*slack (*" $line]} {
            regsub {/D$} $end {} end
            puts $summary [format "%-32s %9.1f %6d  %s -> %s" $label $slack $depth $start $end]
        }
    }
    close $paths
}

# Find the worst endpoint of each unit
set endpoints [open $out_dir/endpoints.txt]
set worst_in {}
while {[gets $endpoints line] >= 0} {
    if {![regexp {^Endpoint (\S+), slack} $line -> end]} {
        continue
    }
    set path [split $end /]
    set unit [expr {[llength $path] > 2 ? [lindex $path 0] : "(outputs)"}]
    if {$unit eq "u_step_pipe" && [llength $path] > 3} {
        set unit u_step_pipe.[lindex $path 1]
    }
    if {![dict exists $worst_in $unit]} {
        dict set worst_in $unit $end
    }
}
close $endpoints

# Write the path summary
set summary [open $out_dir/worst_paths.txt w]
puts $summary [format "%-32s %9s %6s  %s" "" "slack" "depth" "start -> end"]
summarize_paths $out_dir/paths.txt $summary
puts $summary "\nWorst path into each unit"
foreach unit [lsort [dict keys $worst_in]] {
    set end [dict get $worst_in $unit]
    set target [expr {$unit eq "(outputs)" ? [get_ports $end] : [get_pins $end]}]
    report_checks -no_wires -to $target > $out_dir/unit_path.txt
    summarize_paths $out_dir/unit_path.txt $summary $unit
}
file delete $out_dir/unit_path.txt
close $summary
puts "synthesis: wrote $out_dir/$top.v, $top.sdc, cells_by_unit.txt and worst_paths.txt"
