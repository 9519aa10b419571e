# Planted fault: a clock trunk without its wire

puts "cut-trunk: reading $::env(LAYOUT_ODB)"
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Take the wire off the first routed trunk
set cut ""
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]] && [$net getWire] ne "NULL"} {
        set cut $net
        break
    }
}
if {$cut eq ""} {
    puts "cut-trunk: FAIL, no routed clock net to cut"
    exit 1
}
odb::dbWire_destroy [$cut getWire]
puts "cut-trunk: removed the wire of [$cut getName]"

# Run the stage's wiring check, which must stop
if {![catch {source $::env(WIRING_CHECK_TCL)} message]} {
    puts "cut-trunk: FAIL, the wiring check passed the cut trunk"
    exit 1
}
puts "cut-trunk: the check stopped: $message"
if {![string match "Wiring check: * faults in the routed wiring*" $message]} {
    puts "cut-trunk: FAIL, it stopped for another reason"
    exit 1
}
puts "cut-trunk: PASS"
