# Busia-BAE tile, release 1.2: the speed grade at clk_core 1,200 MHz and
# clk_emu 600 MHz. The sources of release 1.1 with retimed constraints, laid
# out from synthesis in the grade's build folder (make grade).
include = ["signoff/bae_1200.limits.toml", "signoff/bae.power.toml"]
design = "build/bae_1200/src/design.json"
patience = 2

# clk_core and clk_emu come from one PLL with aligned edges and are timed together
related_clocks = [["clk_core", "clk_emu"]]

# The layout to judge; -D layout=FOLDER judges a copy kept elsewhere
[vars]
layout = "build/bae_1200"

[files]
synth = "$layout/1_synth.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

[[mode]]
name = "func"
sdc = ["build/bae_1200/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/bae_1200/src/constraints/shift.sdc"]

# Power and static drop at full load: the workload run's full-load window.
# The feed points (bumps) are in the included file that scripts/power_sources.py
# writes from the final DEF.
[power]
mode = "func"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# Crossings between clk_core and the asynchronous clk_host and clk_ring
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_emu_n", "rst_host_n", "rst_ring_n"]
modes = ["func"]
reason = "active-low resets, asynchronous at the pins, asserted at once and released through a two-stage synchronizer in each domain that they reach"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_req_fifo.write_gray_q", "u_host.u_req_fifo.read_gray_q", "u_host.u_rsp_fifo.write_gray_q", "u_host.u_rsp_fifo.read_gray_q"]
reason = "registered Gray-coded FIFO pointers between clk_host and clk_core, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q", "u_ring.acknowledge_q"]
reason = "four-phase request and acknowledge of the descriptor access between clk_ring and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.event_toggle_q", "u_ring.event_toggle_seen_q"]
reason = "error events cross from clk_core to clk_ring as toggles, and the ring side echoes its record of the toggles back"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write_q", "u_ring.desc_index_q", "u_ring.desc_data_q"]
reason = "descriptor direction, index and data are held by the ring side from the request until the acknowledge, and the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.range_access_q"]
reason = "the memory number and index of a design range error are held by the core side from the toggle of event bit 0 until the echo of the ring side's record, and the ring side loads them on the synchronized toggle, at the edge at which its record changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_rdata_q"]
reason = "descriptor read data is held by the core side from the acknowledge until the request falls, and the ring side loads it on the synchronized acknowledge"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_hop_*"]
reason = "a lockup latch sits at every change of clock branch or domain in a scan chain, so that shift holds across the tree difference"

# The grade takes release 1.1's place on the board, so its ports, pins, pin
# order and outline must be those of 1.1's final layout
[frozen]
start = "build/bae_eco1/8_eco1.def"
keep = ["ports", "pins", "pin_order", "outline"]
