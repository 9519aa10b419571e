# Timing constraints of sea_spike

# Pick the mode
# The flow runs without SIGNOFF_MODE and times the aged functional mode with scan_en and test_mode free.
set in_flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
set mode func
if {!$in_flow} {
    set mode $::env(SIGNOFF_MODE)
}

# Mode table
switch -- $mode {
    func        { set clk_period 7.5; set ring_clk_period 50.0; set late_cell_derate 1.092; set shift 0 }
    func_fresh  { set clk_period 7.5; set ring_clk_period 50.0; set late_cell_derate 1.05;  set shift 0 }
    shift       { set clk_period 40.0;  set ring_clk_period 40.0; set late_cell_derate 1.092; set shift 1 }
    shift_fresh { set clk_period 40.0;  set ring_clk_period 40.0; set late_cell_derate 1.05;  set shift 1 }
    default     { error "sea_spike.sdc: unknown mode $mode" }
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$shift} {
    # Hold scan_en and test_mode high in shift, so that only the chains and the bypassed resets are timed.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {!$in_flow} {
    # Hold scan_en and test_mode low in functional modes, where the chains and the reset bypass are idle.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Derates
# Stretch late cell delays by a further 4% in the aged modes for the end-of-life grade.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -late -cell_delay $late_cell_derate

# Design rules
set_max_transition 0.8 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]

# Port groups
set west_inputs [get_ports {in_data[*] in_valid in_sweep}]
set west_outputs [get_ports in_ready]
set east_inputs [get_ports out_ready]
set east_outputs [get_ports {out_data[*] out_filter[*] out_cell[*] out_valid}]
set ring_inputs [get_ports {ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Mean clock arrival for the port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Functional interfaces
if {!$shift} {
    # West interface
    set_input_delay {*}$clk_outside -max 5.4 $west_inputs
    set_input_delay {*}$clk_outside -min 0.0 $west_inputs
    set_output_delay {*}$clk_outside -max 5.4 $west_outputs
    set_output_delay {*}$clk_outside -min 0.0 $west_outputs

    # East interface
    set_input_delay {*}$clk_outside -max 3.75 $east_inputs
    set_input_delay {*}$clk_outside -min 0.0 $east_inputs
    set_output_delay {*}$clk_outside -max 3.75 $east_outputs
    set_output_delay {*}$clk_outside -min 0.0 $east_outputs

    # Register ring interface
    set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
    set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
    set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
    set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

    # Scan interface
    # Give the scan ports a quarter of the period, the shift budget's share, so the flow also repairs them.
    set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_scan_inputs
    set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
    set_output_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_scan_outputs
    set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
    set_input_delay {*}$ring_outside -max [expr {0.25 * $ring_clk_period}] $ring_scan_inputs
    set_input_delay {*}$ring_outside -min 0.0 $ring_scan_inputs
    set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_clk_period}] $ring_scan_outputs
    set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs
    if {$in_flow} {
        # Time the free test controls too, so that scan_en gets a timed buffer tree.
        set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] [get_ports {scan_en test_mode}]
        set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en test_mode}]
    }

    # Resets
    # Bound rst_n and ring_rst_n to one clk period: they are asserted asynchronously and released through synchronizers.
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $clk_period
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
    # Shift interface
    # Time every port against the tester's shift clock: the ring ports and chain 7 on ring_clk, the rest on clk.
    set clk_side_inputs [concat $west_inputs $east_inputs [get_ports rst_n] $clk_scan_inputs]
    set clk_side_outputs [concat $west_outputs $east_outputs $clk_scan_outputs]
    set ring_side_inputs [concat $ring_inputs [get_ports ring_rst_n] $ring_scan_inputs]
    set ring_side_outputs [concat $ring_outputs $ring_scan_outputs]
    set_input_delay {*}$clk_outside -max 10.0 $clk_side_inputs
    set_input_delay {*}$clk_outside -min 0.0 $clk_side_inputs
    set_output_delay {*}$clk_outside -max 10.0 $clk_side_outputs
    set_output_delay {*}$clk_outside -min 0.0 $clk_side_outputs
    set_input_delay {*}$ring_outside -max 10.0 $ring_side_inputs
    set_input_delay {*}$ring_outside -min 0.0 $ring_side_inputs
    set_output_delay {*}$ring_outside -max 10.0 $ring_side_outputs
    set_output_delay {*}$ring_outside -min 0.0 $ring_side_outputs
}

# Two-cycle memory reads
set two_cycle_memories {}
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    lappend two_cycle_memories {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
set memory_clock_pins [get_pins -of_objects $two_cycle_memories -filter "lib_pin_name == A_CLK"]
set memory_outputs [get_pins -of_objects $two_cycle_memories -filter "direction == output"]
# Find the capture registers behind the outputs, past the gates of each wrapper's capture enable.
set memory_captures [get_fanout -from $memory_outputs -endpoints_only -flat]

# Give the history banks and the statistics memory two cycles from read to capture, and keep their hold at the launch edge.
# Each capture register loads only on the second edge after its read and the macro is idle between, which the memory wrappers assert in every bench run.
set_multicycle_path -setup 2 -from $memory_clock_pins -to $memory_captures
set_multicycle_path -hold 1 -from $memory_clock_pins -to $memory_captures

# Clock domain crossings
# Bound clk to ring_clk paths to one clk period and drop their hold checks: each is a synchronizer or held handshake data.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
