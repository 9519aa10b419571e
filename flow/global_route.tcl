# Global routing settings of sea_spike

set block [ord::get_db_block]

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# Layer adjustments
# Leave room on Metal2 and Metal3 for the ways into the cells' pins, which detailed routing needs most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Find the output of a clock tree cell from its clock input
# Returns the output pin of a buffer, an inverter or a clock gate, or nothing for a sink.
proc tree_output {iterm} {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? $gated : ""}]
    }
    set cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        return ""
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Sort the clock nets into trunks and leaves
# A trunk drives at least one buffer, inverter or clock gate; a leaf drives only registers and memories.
set ::clock_trunks {}
set leaves 0
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set output [tree_output $iterm]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
    }
    if {[llength $outputs]} {
        lappend ::clock_trunks $net
        lappend nets {*}$outputs
    } else {
        incr leaves
    }
}

# Give the trunks double width and spacing on Metal4 and Metal5
set layers [string map {- :} $::env(CLOCK_TRUNK_LAYERS)]
create_ndr -name clock_trunk -width "$layers *2" -spacing "$layers *2"
foreach net $::clock_trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunks: [llength $::clock_trunks] nets above the leaf buffers on [string map {- { to }} $::env(CLOCK_TRUNK_LAYERS)] at double width and spacing, $leaves leaf nets"

# Hold the trunks to their layers and balance the tree on global routes
# The clock layer range above leaves out nets that reach a clock gate or a memory clock pin, so the
# router's own command for each net's layers takes them all.
source $::env(CLOCK_TRUNK_ROUTING_TCL)
