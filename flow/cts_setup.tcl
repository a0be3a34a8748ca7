# Clock tree setup

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Copy clock gates for distant registers
# Each entry of CLOCK_GATE_COPIES is GATE:REGISTERS, a gate instance and a
# pattern of register names. The copy shares the gate's inputs and drives the
# matching registers from their centroid. A gate whose registers lie in two
# clusters far apart otherwise gets a tree level more than the rest below it.
set copies [expr {[info exists ::env(CLOCK_GATE_COPIES)] ? $::env(CLOCK_GATE_COPIES) : {}}]
foreach entry $copies {
    lassign [split $entry :] gate_name pattern
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        utl::error FLW 951 "Clock gate $gate_name does not exist."
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy]
    set gated [odb::dbNet_create $block ${gate_name}_copy_clk]
    $gated setSigType CLOCK
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$copy findITerm GCLK] connect $gated

    # Move the matching registers over
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $gated
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        utl::error FLW 952 "No register behind $gate_name matches $pattern."
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "cts_setup: copied %s for %d registers at (%.1f, %.1f) um" $gate_name [llength $xs] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
if {[llength $copies] > 0} {
    detailed_placement
}

# Take the macro clock pins off the tree
# Each macro gets a clock buffer beside its pins, fed through a lead buffer
# whose input joins the register sinks. The tree builder balances the
# whole chain with the flip-flops, and cts_finish.tcl takes the lead buffer
# out again, so the macro is clocked about one buffer delay ahead of its
# input registers.
set macro_cell [$db findMaster BUFx12f_ASAP7_75t_R]
set lead_cell [$db findMaster BUFx2_ASAP7_75t_R]
set offset [expr {int(1.5 * $units)}]
set ::macro_clock_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    set index [llength $::macro_clock_buffers]
    set clock_net [[lindex $pins 0] getNet]
    set buffer [odb::dbInst_create $block $macro_cell macro_clock_$index]
    set lead [odb::dbInst_create $block $lead_cell macro_clock_${index}_lead]
    set buffered [odb::dbNet_create $block macro_clock_net_$index]
    set led [odb::dbNet_create $block macro_lead_net_$index]
    $buffered setSigType CLOCK
    $led setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm Y] connect $buffered
    [$buffer findITerm A] connect $led
    [$lead findITerm Y] connect $led
    [$lead findITerm A] connect $clock_net

    # Place both in the pin channel
    set box [[lindex $pins 0] getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * $offset}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setLocation $x $y
    $lead setLocation [expr {$x + $side * $offset}] $y
    $buffer setPlacementStatus PLACED
    $lead setPlacementStatus PLACED
    lappend ::macro_clock_buffers [list [$inst getName] [$buffer getName] [$lead getName] \
        [[[lindex $pins 0] getMTerm] getName]]
}
puts "cts_setup: buffered the clock pins of [llength $::macro_clock_buffers] macros"

# Build the core clock trunk
# A root buffer beside the west pin drives the trunk to a branch buffer,
# which takes every sink. Both are dont_touch, so the tree builder keeps them
# and builds the branches below the branch buffer.
set die [$block getDieArea]
set half [expr {[$die dx] / 2}]
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_R]

set root [odb::dbInst_create $block $trunk_cell core_clk_trunk_root]
set branch [odb::dbInst_create $block $trunk_cell core_clk_trunk_branch]
set trunk [odb::dbNet_create $block core_clk_trunk]
set branches [odb::dbNet_create $block core_clk_branch]
$trunk setSigType CLOCK
$branches setSigType CLOCK
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branches
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk
[$branch findITerm A] connect $trunk
[$branch findITerm Y] connect $branches

# Find the clock pins behind gates and buffers
proc clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend pins $iterm
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[clock_pins [$output getNet]]
            }
        }
    }
    return $pins
}

# Place the trunk buffers
# The branch buffer goes where the longest Manhattan distance to a clock pin
# is least, the middle of the pins' spread along both diagonals. At the notch
# corner it stood about 40 um off the middle of the registers, where the tree
# builder may add a root buffer of its own, one more level on every path.
set sums {}
set differences {}
foreach iterm [clock_pins $branches] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
}
set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
set branch_x [expr {($sum + $difference) / 2}]
set branch_y [expr {($sum - $difference) / 2}]
set margin [expr {[[$block getCoreArea] xMin] - [$die xMin]}]
$root setLocation [expr {$margin + $units / 2}] [expr {$half - $units}]
$branch setLocation $branch_x $branch_y
$root setPlacementStatus PLACED
$branch setPlacementStatus PLACED
global_connect

# Keep the hand-placed clock cells through the tree builder
set_dont_touch [get_cells {core_clk_trunk_root core_clk_trunk_branch macro_clock_*}]
set_dont_touch [get_nets core_clk_trunk]
puts [format "cts_setup: trunk from core_clk to (%.1f, %.1f) um drives %d sinks" \
    [expr {double($branch_x) / $units}] [expr {double($branch_y) / $units}] [llength $sinks]]

# Rule for the trunk
# M6 and M7 allow only the widths of their width table (0.032, 0.16 um and
# up), and the router draws wider rules at the least width, so the trunk
# keeps the normal width at double spacing.
create_ndr -name clock_trunk -spacing {M6:M7 *2}

# Cells of the tree
# The tree's own arguments replace the flow's, CTS_BUF_LIST among them, so the
# list is given here. Without one the tree builder may pad a branch with a
# delay cell, and where that cell drives a macro clock buffer once the lead
# buffer is gone, the macro is clocked after its input registers.
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
    set_cts_config -buf_list $::env(CTS_BUF_LIST)
}
