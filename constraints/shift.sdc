# Scan shift mode of bae (ps, fF)

source /opt/signoff/sdc.tcl

# Scan clock
# The tester drives one 100 MHz clock into all four clock ports with aligned
# edges, so a single clock with four sources times every chain, including the
# lockup latches where a chain changes branch or domain.
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_emu clk_host clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have only a typical Liberty view, so their cells take a
# 10% derate each way in place of the 5% above.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Shift selection
# scan_mode high opens every clock gate and bypasses the reset synchronizers,
# and scan_en high selects the scan input of every flip-flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets held inactive
# The tester holds every reset pin high while the chains shift, so the reset
# synchronizers' asynchronous pins see no edge and take no removal check here.
set_case_analysis 1 [get_ports {rst_core_n rst_emu_n rst_host_n rst_ring_n}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port, 40% of the scan period each way
set scan_clock [at_mean_arrival clk_scan]
set test_inputs [all_inputs -no_clocks]
set test_outputs [all_outputs]
set_input_delay {*}$scan_clock -max 4000 $test_inputs
set_input_delay {*}$scan_clock -min 0 $test_inputs
set_output_delay {*}$scan_clock -max 4000 $test_outputs
set_output_delay {*}$scan_clock -min 0 $test_outputs

# Clock gates
set_clock_gating_check -setup 0 -hold 0
