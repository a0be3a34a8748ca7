# Scan flip-flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flip-flop for its scan twin
# The ASAP7 scan flip-flops have only QN. A DFFHQx4 keeps its Q net through
# an inverter behind the new QN.
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge inverting size flavor]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm [expr {$inverting eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm SE] connect $scan_enable
    if {$output_net ne "NULL"} {
        if {$inverting eq "N"} {
            [$scan_inst findITerm QN] connect $output_net
        } else {
            set inverted_net [odb::dbNet_create $block ${name}_qn]
            [$scan_inst findITerm QN] connect $inverted_net
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q]
            [$inverter findITerm A] connect $inverted_net
            [$inverter findITerm Y] connect $output_net
            incr inverted
        }
    }
    incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops, $inverted of them behind an inverter"
if {[llength $kept] > 0} {
    utl::warn FLW 930 "[llength $kept] registers have no scan twin and stay out of the chains, such as [lrange $kept 0 4]"
}

# Put every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "Moved the test enable of $gates clock gates onto scan_en"
