# Busia-BAE tile at two slices per bank (16 storage macros), one flat level on
# ASAP7. The specification's limits; the outline joins them when it is frozen.
kind = "block"
kit = "asap7"
cells = 66000                     # ceiling: twice the planned size of about 33,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# Clocks. Functional mode: clk_core and clk_emu come from one PLL, 2:1,
# edges aligned at the pins; clk_host and clk_ring are asynchronous.
# Shift mode: one 100 MHz scan clock, clk_scan, enters on every clock port.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_emu"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0545]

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

# Port budgets. Design-side port (west), host port (east), register ring (south).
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
