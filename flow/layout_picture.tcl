# Layout picture of sea_spike

# Read the final layout
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw the die 600 pixels wide
# Leave the signal nets out, so that the memories, the grid and the clock tree show and the file stays small.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set resolution [expr {$width / 600.0}]
save_image -resolution $resolution -display_option {Nets/Signal false} $::env(LAYOUT_PICTURE)
puts [format "Layout picture: %s at %.2f um a pixel" $::env(LAYOUT_PICTURE) $resolution]
