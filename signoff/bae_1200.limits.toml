# Busia-BAE tile, speed grade of 1,200 MHz: one flat level on ASAP7, in the
# outline and pin-out of the 1,100 MHz tile. The specification's limits.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the corrected planned size of about 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's macro power at 1,100 MHz (2.0 and 1.2 mW), scaled by
# 1,200/1,100 for the faster clock
[power]
macro_mw.fakeram_256x64 = 2.18
macro_mw.fakeregfile_64x64 = 1.31

# Clocks. Functional mode: clk_core at 1,200 MHz and clk_emu at 600 MHz come
# from one PLL, 2:1, edges aligned at the pins; setup uncertainty is 3% of each
# period. clk_host and clk_ring are asynchronous and keep their rates.
# Shift mode: one 100 MHz scan clock, clk_scan, enters on every clock port.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_emu"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, unchanged from the 1,100 MHz tile, since the fabric's and the
# host controller's own delays do not scale with the tile's clock. Design-side
# port (west), host port (east), register ring (south).
[[timing.port]]
name = ["emu_*"]
modes = ["func"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode, and every port in shift mode, against the
# clock that the SDC names: 40% of its period each way.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency of the design-side port, from the workload run
[[goal]]
figure = "bench_design_accesses_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_latency_emu_cycles"
max = 8

# The outline of the 1,100 MHz tile, frozen at its RTL freeze: a die of
# 269.784 x 193.32 um, 1.4:1, from 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 52154
max = 52155
