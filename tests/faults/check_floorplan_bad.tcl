# Damaged floorplan for the floorplan check

# Read the placed design
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Turn bank 0 so that its pins face the north edge
foreach inst [$block getInsts] {
    if {[regexp {bank\D*0\M} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "Turned [$inst getName] to MX"
    }
}

# Take the halo off the coefficient memory
foreach inst [$block getInsts] {
    if {[string match *_64x64_* [[$inst getMaster] getName]]} {
        odb::dbBox_destroy [$inst getHalo]
        puts "Took the halo off [$inst getName]"
    }
}

# Move in_valid to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 520}] [expr {$x + 200}] [$die yMax]
puts "Moved in_valid to the north edge"

# Cut a chain between two flip-flops
foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL"} {
        continue
    }
    set driven_by_flop 0
    foreach iterm [[$scan getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
            set driven_by_flop 1
        }
    }
    if {$driven_by_flop} {
        $scan disconnect
        puts "Cut the scan input of [$inst getName]"
        break
    }
}

write_def $::env(BAD_DEF)
