# Synthesis of sea_spike

# Read the inputs named by the make include
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner first, since it sets the units
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}

# Barred cells
foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use $cell
}

# Hold register names and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Gate wide register enables with the scan clock gate
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS)

# Read the design and its constraints
read_rtl -top sea_spike -parameter AR_LANES=$::env(AR_LANES) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build and report
# The stages and hints guide the equivalence check and leave the netlist as it is.
synthesize -stages $::env(SYNTH_HINTS)
report_results
report_cell_usage > [file dirname $netlist]/sea_spike.cells.rpt
report_design_area
write_netlist $netlist
write_hints $::env(SYNTH_HINTS)
