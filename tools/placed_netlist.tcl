# Placed netlist export

# Write the netlist as placed
read_db $::env(LAYOUT_ODB)
write_verilog $::env(PLACED_NETLIST)

# Take the scan outputs off a copy for the equivalence check
# The RTL ties scan_out low and the chains are stitched only in layout, so the copy keeps the
# chain nets on their flip-flops and drops the ports alone.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "placed netlist: no scan_out port found"
}
write_verilog $::env(COMPARED_NETLIST)
puts "Placed netlist: $removed scan outputs left out of the compared copy"
