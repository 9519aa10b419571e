# Scan flip-flop swap of sea_spike

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flip-flop for its scan twin
# The twin of sg13g2_dfXX is sg13g2_sdfXX, under the same instance name and with every connection kept.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
        continue
    }
    set twin [$db findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
        error "scan swap: [$master getName] of [$inst getName] has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Give every clock gate the scan enable
# Gates that synthesis infers come with their test input tied low.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test [$inst findITerm SCE]
    if {[$test getNet] ne $scan_enable} {
        $test disconnect
        $test connect $scan_enable
    }
    incr gates
}
puts "Scan swap: $swapped flip-flops, $gates clock gates on scan_en"

# Read the constraints again on the scan flip-flops
# The swap deletes the old flip-flops, and with their pins the timer drops the two-cycle read paths,
# which end at the capture registers.
source $::env(FLOW_SDC_FILE)
