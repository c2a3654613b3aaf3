# Functional mode of bae (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# clk_core and clk_emu come from one PLL with rising edges aligned at the pins,
# so they are timed together. clk_host and clk_ring are asynchronous, but get
# no clock groups: each of their crossings is bounded register by register
# below, and any other path between them shows up as a violation.
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_emu -period 1818 [get_ports clk_emu]
create_clock -name clk_host -period 2500 [get_ports clk_host]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Uncertainty
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 54.5 [get_clocks clk_emu]
set_clock_uncertainty -setup 75 [get_clocks clk_host]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Test inputs held low
# In functional mode the clock gates follow their enables, the reset
# synchronizers are in the reset path and every flip-flop takes its
# functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Design-side port (west, clk_emu)
set emu_clock [at_mean_arrival clk_emu]
set emu_inputs [get_ports -filter "direction == input" emu_*]
set emu_outputs [get_ports -filter "direction == output" emu_*]
set_input_delay {*}$emu_clock -max 820 $emu_inputs
set_input_delay {*}$emu_clock -min 0 $emu_inputs
set_output_delay {*}$emu_clock -max 820 $emu_outputs
set_output_delay {*}$emu_clock -min 0 $emu_outputs

# Backdoor port (east, clk_host)
set host_clock [at_mean_arrival clk_host]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$host_clock -max 1375 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 1375 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# Register ring (south, clk_ring)
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Test ports (north), 40% of the clk_core period
# scan_out must be held low in this mode, as the interface specification
# says. A chain that drove it straight from a clk_host or clk_ring flop would
# be timed here against clk_core.
set test_clock [at_mean_arrival clk_core]
set test_inputs [get_ports -filter "direction == input" scan_*]
set test_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$test_clock -max 363.6 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 363.6 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs

# scan_in reaches only the scan input of the first flop of each chain, which
# the flop ignores while scan_en is low. Chains 0 to 12 start on clk_core, so
# their inputs keep the port budget above. Chains 13 to 15 start on clk_emu,
# clk_host and clk_ring, so their inputs are bounded like a crossing, to one
# clk_core period with hold unchecked. Every chain is timed in full in shift
# mode.
set crossing_scan_inputs [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set_max_delay 909 -ignore_clock_latency -from $crossing_scan_inputs
set_false_path -hold -from $crossing_scan_inputs

# Chains 14 and 15 run on from their clk_host and clk_ring flip-flops into
# clk_core ones through lockup latches, so that every chain has the same
# length. Each such latch drives only the scan input of the next flip-flop,
# which is not selected while scan_en is low. The hops are bounded like a
# crossing, to one clk_core period with hold unchecked, and shift mode times
# them with one clock on all four trees. The latches exist only once the
# chains are stitched, after placement, and are named after the launching clock.
set scan_hop_latches [get_pins -quiet {scan_hop_*_from_clk_host/CLK scan_hop_*_from_clk_ring/CLK}]
if {[llength $scan_hop_latches]} {
    set_max_delay 909 -ignore_clock_latency -from $scan_hop_latches
    set_false_path -hold -from $scan_hop_latches
}

# Reset pins
# The four resets are asynchronous at the pins. With scan_mode low they reach
# only the clearing flip-flops of the reset synchronizers, which release them
# on a clock edge. Each pin is bounded to one clk_core period, so that every
# synchronizer of a domain sees a release within one cycle of the others, and
# removal is left to the synchronizers.
set reset_pins [get_ports {rst_core_n rst_emu_n rst_host_n rst_ring_n}]
set reset_clears [get_pins {u_*_reset.async_stage_q*/RESETN}]
set_max_delay 909 -ignore_clock_latency -from $reset_pins -to $reset_clears
set_false_path -hold -from $reset_pins -to $reset_clears

# Clock gates
# The kit's ICG cells carry their own checks. This covers any gate built from
# plain cells.
set_clock_gating_check -setup 0 -hold 0

# clk_emu and clk_core
# The request and response data cross on the mid-cycle core edge only. The
# ingress register and the design egress register load on no other edge, and
# assertions in the design port check that in every testbench run. Their hold
# is therefore checked against the core edge one period earlier, counted in
# clk_core periods (the capture clock of the ingress and the launch clock of
# the egress), and setup keeps its default of one core period. The valid bits,
# the toggle bit and every other path between the two clocks keep ordinary
# same-edge hold.
set_multicycle_path -hold -end 1 \
    -from [get_pins {u_emu.request_q*/CLK}] \
    -to [get_pins {u_emu.ingress_q*/D}]
set_multicycle_path -hold -start 1 \
    -from [get_pins {u_emu.egress_q*/CLK}] \
    -to [get_pins {u_emu.response_q*/D}]

# Backdoor FIFOs, clk_host and clk_core
# The read and write pointers cross as registered Gray codes into two-stage
# synchronizers. Each pointer path is bounded to one clk_core period, the
# faster clock of the pair, so that the bits of one code arrive together, and
# its hold is left to the synchronizer.
foreach fifo {u_host.u_req_fifo u_host.u_rsp_fifo} {
    set_max_delay 909 -ignore_clock_latency \
        -from [get_pins $fifo.write_gray_q*/CLK] \
        -to [get_pins $fifo.u_write_gray_sync.stage1_q*/D]
    set_false_path -hold \
        -from [get_pins $fifo.write_gray_q*/CLK] \
        -to [get_pins $fifo.u_write_gray_sync.stage1_q*/D]
    set_max_delay 909 -ignore_clock_latency \
        -from [get_pins $fifo.read_gray_q*/CLK] \
        -to [get_pins $fifo.u_read_gray_sync.stage1_q*/D]
    set_false_path -hold \
        -from [get_pins $fifo.read_gray_q*/CLK] \
        -to [get_pins $fifo.u_read_gray_sync.stage1_q*/D]
}

# Descriptor handshake, clk_ring and clk_core
# The request and acknowledge bits enter two-stage synchronizers. The
# descriptor index, data and direction are held by the ring side from the
# request until the acknowledge, and the read data by the core side from the
# acknowledge until the request falls, so the copies on the far side see
# settled values. Every one of these paths is bounded to one clk_core period
# and its hold is left unchecked.
set ring_to_core_from [get_pins {u_ring.request_q*/CLK u_ring.request_write_q*/CLK u_ring.desc_index_q*/CLK u_ring.desc_data_q*/CLK}]
set ring_to_core_to [get_pins {u_ring.u_request_sync.stage1_q*/D u_ring.core_write_q*/D u_ring.core_index_q*/D u_ring.core_wdata_q*/D}]
set_max_delay 909 -ignore_clock_latency -from $ring_to_core_from -to $ring_to_core_to
set_false_path -hold -from $ring_to_core_from -to $ring_to_core_to

# Acknowledge and read data back to clk_ring
set core_to_ring_from [get_pins {u_ring.acknowledge_q*/CLK u_ring.core_rdata_q*/CLK}]
set core_to_ring_to [get_pins {u_ring.u_acknowledge_sync.stage1_q*/D u_ring.desc_data_q*/D}]
set_max_delay 909 -ignore_clock_latency -from $core_to_ring_from -to $core_to_ring_to
set_false_path -hold -from $core_to_ring_from -to $core_to_ring_to

# Error events, clk_core and clk_ring
# Each error event toggles a bit in clk_core that the ring side synchronizes,
# and the ring side echoes it back through a second synchronizer. Both paths
# are bounded to one clk_core period, with hold left to the synchronizers.
set_max_delay 909 -ignore_clock_latency \
    -from [get_pins u_ring.event_toggle_q*/CLK] \
    -to [get_pins u_ring.u_event_sync.stage1_q*/D]
set_false_path -hold \
    -from [get_pins u_ring.event_toggle_q*/CLK] \
    -to [get_pins u_ring.u_event_sync.stage1_q*/D]
set_max_delay 909 -ignore_clock_latency \
    -from [get_pins u_ring.u_event_sync.stage2_q*/CLK] \
    -to [get_pins u_ring.u_event_echo_sync.stage1_q*/D]
set_false_path -hold \
    -from [get_pins u_ring.u_event_sync.stage2_q*/CLK] \
    -to [get_pins u_ring.u_event_echo_sync.stage1_q*/D]
