# Busia-BAE tile, release 1.3: the derivative at two slices per bank (16
# storage macros). The sources of release 1.1 with SLICES = 2, laid out from
# synthesis in an outline of its own (make s2).
include = ["signoff/bae_s2.limits.toml", "signoff/bae_s2.power.toml"]
design = "build/bae_s2/src/design.json"
patience = 2

# clk_core and clk_emu come from one PLL with aligned edges and are timed together
related_clocks = [["clk_core", "clk_emu"]]

# The layout to judge; -D layout=FOLDER judges a copy kept elsewhere
[vars]
layout = "build/bae_s2"

[files]
synth = "$layout/1_synth.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

[[mode]]
name = "func"
sdc = ["build/bae_s2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/bae_s2/src/constraints/shift.sdc"]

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

# Outline of the derivative from 63% utilization of its scan netlist at 1.4:1
# (plan, Two-slice derivative): a die of 207.036 x 148.5 um. It joins the
# locked limits when the derivative's outline is frozen.
[[goal]]
figure = "die_area_um2"
min = 30744
max = 30745
