# Clocks of the clock tree check's small case (ps, fF)

create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_emu -period 1818 [get_ports clk_emu]
create_clock -name clk_host -period 2500 [get_ports clk_host]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_groups -asynchronous -group {clk_core clk_emu} -group clk_host -group clk_ring

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set inputs [get_ports {rst_n enable seed*}]
set_input_delay -clock clk_core 100 $inputs
set_output_delay -clock clk_core 100 [get_ports {core_out* read_data*}]
set_output_delay -clock clk_emu 100 [get_ports emu_out*]
set_output_delay -clock clk_host 100 [get_ports host_out*]
set_output_delay -clock clk_ring 100 [get_ports ring_out*]
