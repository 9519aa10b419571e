# Power grid of sea_spike

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Join the SRAM periphery and array supplies to the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Find the memories
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $memory_masters [$master getName]] < 0} {
        lappend memory_masters [$master getName]
    }
}

# Memory grid
# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps every 20 um, which reaches the
# periphery pins in the lowest 39 um and the array pins above 45 um in either orientation.
define_pdn_grid -macro -name memory -voltage_domains CORE -cells $memory_masters -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 9.0 -starts_with POWER
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
