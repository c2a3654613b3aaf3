Busia-BAE integration notes
===========================

``bae`` is the backdoor access engine tile of the emulator memory board, and
the board ASIC carries 16 of them. A tile keeps the memories of the emulated
design in 32 single-port 256 x 64 macros. The emulation fabric reads and
writes words on the west edge at clk_emu, the host loads and dumps memories
on the east edge at clk_host, and the register ring on the south edge loads
the descriptor table that places each memory. A core pipeline at clk_core
serves all three. The tile is one flat level in ASAP7 with 33
fakeram_256x64 and 4 fakeregfile_64x64 macros. Port behaviour is given in
the interface specification.

The figures below are those of the delivered layout of each release, all
built from the current sources in run 19_backdoor_write_rate: releases
1.0, 1.2 and 1.3 from synthesis, and 1.1 as its ECO on the final database of
1.0. They come from each release's sign-off and from the project's own
checks on the same layout. Figures that rest on the macros' typical-only
Liberty are estimates (see Estimates).

Outline and pins
----------------

The outline is frozen. The die is 269.784 x 193.32 um (52,154.6 um2) and the
core 267.624 x 191.16 um (51,159.0 um2), 1.08 um inside the die on every
side. Coordinates are taken from the south-west corner of the die. The eight
banks stand in two rows of four with the row engine between them, the design
port and the descriptor table sit in the west strip, and the four FIFO
macros are stacked on the east edge. This section gives releases 1.0, 1.1
and 1.2, which share the outline, pins and supply pins; release 1.3 has its
own (Release 1.3).

Each interface has an edge of its own. Its pins are spread in name order
over the middle 80% of the edge, with the interface clock in the middle of
the group and its reset just before it. Every pin is snapped to a track of
its layer, so the step between pins takes two values.

.. table:: Pins of releases 1.0 to 1.2 (um)

   =====  =====  ====  ===================  ==============  ===================
   edge   layer  pins  span                 step            clock pin
   =====  =====  ====  ===================  ==============  ===================
   west   M4     293   y 19.596 to 173.724  0.480 or 0.528  clk_emu, y 96.684
   east   M6     264   y 19.600 to 173.712  0.576 or 0.640  clk_host, y 96.976
   south  M5     72    x 28.476 to 241.308  2.976 or 3.024  clk_ring, x 136.380
   north  M5     36    x 29.964 to 239.820  5.952 or 6.000  clk_core, x 137.868
   =====  =====  ====  ===================  ==============  ===================

The order runs from south to north on the west and east edges and from west
to east on the others, with the bits of a bus in ascending order:

=====  ========================================================================
edge   order
=====  ========================================================================
west   emu_req_index, emu_req_memory, emu_req_ready, emu_req_valid,
       emu_req_wdata[0..111], rst_emu_n, clk_emu, emu_req_wdata[112..127],
       emu_req_write, emu_rsp_rdata, emu_rsp_valid
east   host_req_command, host_req_data, host_req_ready, host_req_valid,
       rst_host_n, clk_host, host_rsp_data, host_rsp_ready, host_rsp_reset,
       host_rsp_valid
south  ring_in_data, ring_in_header, ring_in_ready, ring_in_valid, rst_ring_n,
       clk_ring, ring_out_data, ring_out_header, ring_out_ready, ring_out_valid
north  scan_en, scan_in, rst_core_n, clk_core, scan_mode, scan_out
=====  ========================================================================

The pin shapes touch the die edge and measure 0.084 x 0.024 um on M4,
0.024 x 0.084 um on M5 and 0.070 x 0.032 um on M6. In every release no
signal net goes above M7: signals are routed on M2 to M7, and M8 and M9
carry the supply mesh only.

Supply
------

The tile has one supply pair, VDD and VSS. The grid climbs from the cell
rails on M1 and M2 through straps on M5 to M7 into a mesh of M8 and M9. The
M9 straps run the height of the core (y 1.071 to 192.249 um) and are the
tile's supply pins, so the chip's bumps or straps must land on them. Every
mesh strap is 1.8 um wide, with one of each net every 12.5 um.

.. table:: Top mesh of releases 1.0 to 1.2 (um)

   =====  ==========  ===  ===========================  ======
   layer  direction   net  centrelines                  straps
   =====  ==========  ===  ===========================  ======
   M9     vertical    VSS  x = 3.08 + 12.5 k to 265.58  22
   M9     vertical    VDD  x = 9.33 + 12.5 k to 259.33  21
   M8     horizontal  VSS  y = 3.08 + 12.5 k to 190.58  16
   M8     horizontal  VDD  y = 9.33 + 12.5 k to 184.33  15
   =====  ==========  ===  ===========================  ======

The static drop analysis takes the supply from package bumps above the
tile, one per rail every 50 um in both directions. VDD and VSS bumps
alternate 25 um apart along common rows at y = 25, 75, 125 and 175 um. Each
bump lands on a 16 um pad, which feeds every M9 strap of its net lying
wholly under it at nine points 2 um apart. The points are written from the
final DEF by scripts/power_sources.py.

.. table:: Feed points of the drop analysis, releases 1.0 to 1.2

   ===  =============================  ====  ==============  ===========
   net  pad centres (um)               pads  straps per pad  feed points
   ===  =============================  ====  ==============  ===========
   VDD  x = 9.892 + 50 k, k = 0 to 5   24    1               216
   VSS  x = 34.892 + 50 k, k = 0 to 4  20    2               360
   ===  =============================  ====  ==============  ===========

The analysis takes the specification's macro power, 2.0 mW for each
fakeram_256x64 and 1.2 mW for each fakeregfile_64x64 (70.8 mW for the 37
macros of releases 1.0 and 1.1, 38.8 mW for the 21 of release 1.3; release
1.2 scales the figures to 1,200 MHz, 2.18 and 1.31 mW), and adds the power that the macros' Liberty and the standard cells give for the
workload's full-load window at TT. The drop is judged at 0.7 V against 3%
per rail.

.. list-table:: Power at TT under full load, and static drop
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - power
     - 146.7 mW
     - 147.3 mW
     - 160.7 mW
     - 88.3 mW
   * - macros, specification's figures
     - 70.8 mW
     - 70.8 mW
     - 77.2 mW
     - 38.8 mW
   * - macros, their Liberty
     - 40.4 mW
     - 41.3 mW
     - 44.8 mW
     - 25.3 mW
   * - standard cells
     - 35.5 mW
     - 35.2 mW
     - 38.7 mW
     - 24.2 mW
   * - idle standard-cell power, share of full load (own check)
     - 5.85%
     - 6.17%
     - 5.86%
     - 7.97%
   * - worst static drop, VDD
     - 1.66% (11.6 mV)
     - 1.64% (11.5 mV)
     - 1.94% (13.6 mV)
     - 1.85% (13.0 mV)
   * - worst static drop, VSS
     - 1.46% (10.2 mV)
     - 1.47% (10.3 mV)
     - 1.52% (10.7 mV)
     - 1.64% (11.5 mV)

The 3% was judged on the tile alone, from ideal bumps, so the chip's drop
down to the bumps adds to these figures, and a sparser feed needs a new
analysis.

Clocks
------

================  ========  ==============================================
clock             period    source
================  ========  ==============================================
clk_core          909 ps    chip PLL, 1.1 GHz
clk_emu           1,818 ps  same PLL, 550 MHz, edges aligned with clk_core
clk_host          2.5 ns    400 MHz, asynchronous
clk_ring          10 ns     100 MHz, asynchronous
clk_scan (shift)  10 ns     tester, 100 MHz, into all four clock ports
================  ========  ==============================================

clk_emu must be exactly half of clk_core, with each of its rising edges on a
clk_core rising edge at the pins. Design requests and read data cross on the
mid-cycle core edge, and after a core reset the core finds the phase from a
toggle bit in clk_emu, so the chip sends no phase signal. The constraints
assume no offset between the two pins, and any offset that the chip's
distribution leaves must be added to the crossing paths. Every crossing to
or from clk_host and clk_ring passes a synchronizer. Setup uncertainty is
27 ps on clk_core, 54.5 ps on clk_emu, 75 ps on clk_host and 300 ps on
clk_ring and clk_scan, and hold uncertainty is 8 ps on every clock.

The mean arrival below is sign-off's, from which the port budgets count.
Fabric tiles that exchange design-side signals with ``bae`` should match
the clk_emu mean of the release at each corner. clk_scan is the scan clock
in shift.

.. table:: Mean clock arrival in sign-off (ps)

   ========  ======  =====  =====  =====  =====
   clock     corner  1.0    1.1    1.2    1.3
   ========  ======  =====  =====  =====  =====
   clk_core  SS      330.6  330.9  318.4  232.8
   clk_core  TT      243.9  244.1  235.2  171.4
   clk_core  FF      196.5  196.7  189.6  137.9
   clk_emu   SS      325.8  326.0  313.8  238.8
   clk_emu   TT      240.5  240.7  230.3  174.0
   clk_emu   FF      194.1  194.3  185.0  139.3
   clk_host  SS      349.8  349.8  338.4  248.1
   clk_host  TT      253.5  253.5  246.3  179.8
   clk_host  FF      201.6  201.6  196.2  143.1
   clk_ring  SS      313.6  316.7  312.6  231.6
   clk_ring  TT      227.4  229.8  233.1  170.8
   clk_ring  FF      182.1  184.1  190.2  138.0
   clk_scan  SS      330.6  330.9  318.7  233.6
   clk_scan  TT      243.7  243.9  235.4  171.8
   clk_scan  FF      196.2  196.4  189.7  138.2
   ========  ======  =====  =====  =====  =====

The spread below runs from the clock port to the register and macro clock
pins, from the project's clock check without the OCV derates. The
specification allows 380 ps of insertion on clk_core and clk_emu and 60 ps
of skew in each domain, macro clock pins counted.

.. table:: Earliest to latest arrival, and skew (ps)

   ========  ======  ====================  ====================  ====================  ====================
   clock     corner  1.0                   1.1                   1.2                   1.3
   ========  ======  ====================  ====================  ====================  ====================
   clk_core  SS      295.5 to 349.1, 53.6  295.4 to 349.4, 54.0  293.6 to 345.6, 52.0  189.7 to 247.1, 57.4
   clk_core  TT      216.2 to 262.7, 46.4  216.2 to 262.6, 46.4  215.2 to 257.5, 42.3  140.3 to 183.7, 43.4
   clk_core  FF      173.0 to 214.6, 41.6  173.0 to 214.6, 41.6  172.8 to 210.1, 37.3  111.0 to 148.7, 37.8
   clk_emu   SS      303.9 to 346.7, 42.8  304.0 to 346.8, 42.8  297.8 to 334.0, 36.2  223.1 to 256.8, 33.7
   clk_emu   TT      225.0 to 257.0, 32.0  225.0 to 257.0, 32.0  217.0 to 246.7, 29.7  162.2 to 187.7, 25.5
   clk_emu   FF      179.9 to 209.1, 29.2  180.0 to 209.2, 29.2  172.7 to 199.4, 26.7  130.1 to 150.0, 19.9
   clk_host  SS      317.3 to 373.2, 55.9  317.3 to 373.2, 55.9  307.9 to 362.6, 54.8  219.8 to 264.2, 44.4
   clk_host  TT      230.0 to 270.4, 40.4  230.0 to 270.4, 40.4  223.3 to 262.7, 39.3  159.2 to 191.2, 31.9
   clk_host  FF      184.3 to 213.8, 29.4  184.3 to 213.8, 29.4  178.8 to 208.8, 30.0  127.6 to 151.4, 23.8
   clk_ring  SS      289.6 to 337.5, 47.9  289.4 to 344.5, 55.1  294.6 to 329.6, 34.9  213.9 to 246.9, 33.0
   clk_ring  TT      211.1 to 243.5, 32.3  211.1 to 250.8, 39.7  220.2 to 247.1, 26.9  158.4 to 181.7, 23.3
   clk_ring  FF      170.3 to 193.4, 23.1  170.2 to 200.7, 30.4  180.6 to 202.0, 21.5  129.1 to 146.2, 17.1
   ========  ======  ====================  ====================  ====================  ====================

In shift the scan clock enters all four trees, which the clock tree step
balances at their roots by pairs of inverters to within 10 ps of the
latest.

Port timing
-----------

Each interface is launched and captured by its own clock. The delays below
are the chip's share of the period, counted from the mean arrival of that
clock at the tile's registers rather than from the clock pin. An input must
be stable at the pin by the input delay after the mean arrival, and an
output leaves the chip the output delay before the next edge. The minimum
delays are 0, so an input must not change before the mean arrival.

===========  =======  ========  ======================  ======================
interface    ports    clock     input and output delay  left for the tile
===========  =======  ========  ======================  ======================
design side  emu_*    clk_emu   820 ps                  about 940 of 1,818 ps
backdoor     host_*   clk_host  1,375 ps                about 1,050 of 2,500 ps
ring         ring_*   clk_ring  4,000 ps                about 5,700 of 10,000 ps
test         scan_*   clk_core  363.6 ps (40%)          about 520 of 909 ps
===========  =======  ========  ======================  ======================

The tile's share is the period less the port delay and the setup
uncertainty. The constraints drive every input from a BUFx4_ASAP7_75t_R and
load every output with 5 fF. The resets are bounded to 909 ps from the pin
to their synchronizers, with no hold check.

The margins below are the thinnest of the paths that start or end at the
ports of each interface, from sign-off's timing of each release in
functional mode, with the budgets counted from sign-off's reference
register of each clock. Every entry is worst at SS for setup and at FF for
hold. The thinnest input margin is hold at FF, on the ring in 1.0 and 1.1
and on the design side in 1.2 and 1.3. A fabric register whose clk_emu arrives ahead of
the tile's mean must cover the difference with its clock-to-output and wire
delay, and so must the ring's previous node and the host controller.

.. list-table:: Thinnest port margins in functional mode (ps): setup at SS, hold at FF
   :header-rows: 1

   * - interface and check
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - design side, input setup
     - +600.2 (emu_req_valid)
     - +596.7 (emu_req_valid)
     - +482.1 (emu_req_valid)
     - +626.0 (emu_req_valid)
   * - design side, input hold
     - +20.2 (emu_req_valid)
     - +21.0 (emu_req_index[8])
     - +18.5 (emu_req_wdata[108])
     - +15.0 (emu_req_wdata[38])
   * - design side, output setup
     - +356.0 (emu_rsp_rdata[68])
     - +352.4 (emu_rsp_rdata[68])
     - +266.8 (emu_rsp_rdata[41])
     - +587.6 (emu_rsp_valid)
   * - design side, output hold
     - +59.8 (emu_rsp_rdata[117])
     - +59.4 (emu_rsp_rdata[117])
     - +54.4 (emu_rsp_rdata[55])
     - +81.5 (emu_req_ready)
   * - backdoor, input setup
     - +236.6 (host_rsp_ready)
     - +236.6 (host_rsp_ready)
     - +231.2 (host_rsp_ready)
     - +257.4 (host_rsp_ready)
   * - backdoor, input hold
     - +18.6 (host_req_data[32])
     - +18.6 (host_req_data[32])
     - +21.5 (host_req_data[104])
     - +24.9 (host_req_data[84])
   * - backdoor, output setup
     - +499.4 (host_rsp_data[69])
     - +499.4 (host_rsp_data[69])
     - +545.1 (host_rsp_data[72])
     - +598.0 (host_rsp_data[16])
   * - backdoor, output hold
     - +53.1 (host_rsp_data[33])
     - +53.1 (host_rsp_data[33])
     - +53.5 (host_rsp_data[5])
     - +54.7 (host_rsp_data[3])
   * - ring, input setup
     - +4,601.1 (ring_out_ready)
     - +4,597.9 (ring_out_ready)
     - +4,613.3 (ring_out_ready)
     - +4,735.0 (ring_out_ready)
   * - ring, input hold
     - +9.2 (ring_in_data[15])
     - +11.9 (ring_in_data[15])
     - +19.3 (ring_in_data[27])
     - +17.1 (ring_in_data[26])
   * - ring, output setup
     - +5,219.3 (ring_out_valid)
     - +5,221.8 (ring_out_valid)
     - +5,190.0 (ring_out_valid)
     - +5,293.9 (ring_out_data[30])
   * - ring, output hold
     - +103.8 (ring_in_ready)
     - +101.1 (ring_in_ready)
     - +115.7 (ring_out_data[4])
     - +66.4 (ring_out_data[2])

Resets
------

Each domain has an active-low reset, asynchronous at its pin. It is
synchronized in every domain that it reaches, and the ports behind it take
no transfer from the fourth rising edge of their clock after the pin falls.
Release follows four edges after the pin rises. The registers use
synchronous reset, so every clock must run while any reset is low.

==========  ================  ================================================
reset       minimum low       effect
==========  ================  ================================================
rst_core_n  8 clk_ring        Resets the core and the port logic behind it.
            cycles (80 ns)    emu_req_ready waits for the phase, the backdoor
                              restarts, and a descriptor access in progress
                              ends with error bit 4. The ring keeps passing
                              packets.
rst_emu_n   16 clk_emu        emu_req_ready falls and reads in flight return
            cycles (29.1 ns)  nothing. The backdoor and the ring carry on.
rst_host_n  16 clk_host       The backdoor restarts. The design side and the
            cycles (40 ns)    ring carry on.
rst_ring_n  8 clk_ring        Packets inside the tile are lost, and a
            cycles (80 ns)    descriptor access in progress may or may not
                              take effect (a read leaves DESC_DATA at
                              zero). The design side and the backdoor
                              carry on.
==========  ================  ================================================

A restart of the backdoor empties both FIFOs and the burst engine. Within
6 clk_host cycles after the later of rst_host_n and rst_core_n rises, the
tile offers one status beat with code 0x80 and host_rsp_reset high, and it
holds host_req_ready low until the host has taken it. Stored words and
descriptors keep their values through any reset. The interface
specification, section Resets, gives the full rules.

At power-up the chip should proceed as follows:

#. Start all four clocks, with clk_emu aligned to clk_core.
#. Hold all four resets low together for at least 80 ns.
#. Release them in any order. Our reset check releases them together and
   in four orders and finds no unknown control output.
#. Wait for emu_req_ready. A request can be taken at the eighth rising
   clk_emu edge after the later of rst_core_n and rst_emu_n rises, at the
   latest. Let the host take its reset status beat before it sends a
   command.
#. Write the descriptor of each memory over the ring before the memory is
   used. Reset does not clear the table, and an access through a descriptor
   that was never written has no defined result.

Scan
----

All registers except the reset synchronizers are scan flip-flops, stitched
into 16 chains. The test ports are on the north edge.

==============  ===  ==================================================
port            dir  use
==============  ===  ==================================================
scan_mode       in   static, opens every clock gate and bypasses the
                     reset synchronizers
scan_en         in   selects the scan input of every flip-flop
scan_in[15:0]   in   chain inputs
scan_out[15:0]  out  chain outputs, held low in functional mode
==============  ===  ==================================================

In functional mode scan_mode and scan_en must be held low. For shift the
tester sets both high, holds every reset high and drives the 100 MHz scan
clock into all four clock ports with aligned edges. Every port has 40% of
the scan period (4,000 ps) each way from the mean clk_scan arrival
(Clocks). The longest chain sets the shift cycles of a pattern.

.. list-table:: Chains and shift hold (sign-off's shift mode; chains from the project's scan check)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - scan flip-flops
     - 10,188
     - 10,320
     - 10,320
     - 7,758
   * - flip-flops in each of the 16 chains
     - 633 to 637
     - 633 to 668
     - 645
     - 483 to 485
   * - shift hold at SS, TT, FF
     - +14.4, +14.8, +7.9 ps
     - +14.0, +14.1, +6.6 ps
     - +24.6, +15.1, +8.2 ps
     - +25.3, +14.8, +8.2 ps

The chain table of release 1.0, with the domains and lockup latches of each
chain, is in the plan, section Scan. Note that only functional mode and shift
are timed, and capture with scan_mode high and scan_en low has no mode of
its own.

Hand-off views
--------------

``make gds`` builds the final database and its GDS into ``build/bae``,
through fill, the clock and shift ECO rounds and the GDS merge. ``make
handoff`` then writes the views below into ``build/bae/handoff``, with a
manifest. It reads the final database and never remakes the layout. ``make
handoff-check`` reads each view back as the chip will use it, and ``make
handoff-selftest`` damages each view in turn and sees its read-back fail.
``make eco1-handoff`` and ``make grade-handoff`` do the same for release 1.1
and for the speed grade, into ``build/bae_eco1/handoff`` and
``build/bae_1200/handoff``, and check that the abstract equals 1.0's.
``make s2-handoff`` does the same for the derivative, into
``build/bae_s2/handoff``, whose abstract is its own.

.. list-table::
   :header-rows: 1

   * - files
     - contents
     - read back by
   * - ``bae.gds``
     - the merged layout
     - none, since sign-off's DRC and LVS judged this GDS
   * - ``bae.lef``
     - the abstract, with the outline, the signal pins on their edges, VDD and VSS on the M8 and M9 straps, and obstructions on M1 to M7
     - a wrapper that instantiates the block, with each Liberty model
   * - ``bae_SS.lib``, ``bae_TT.lib``, ``bae_FF.lib``
     - functional mode at each corner, each from that corner's SPEF in a session of its own
     - the wrapper, for every port's arcs, and a comparison with flat timing on 18 ports
   * - ``bae.v``, ``bae.pg.v``
     - the final netlist, without and with supply connections
     - the timer, with the SPEF and the SDC
   * - ``bae_SS.spef``, ``bae_TT.spef``, ``bae_FF.spef``
     - the corners' extraction, equal to sign-off's
     - the timer on the netlist, which must find every loaded net annotated
   * - ``bae_func_*.sdc``, ``bae_shift_*.sdc``
     - each mode at each corner, standing alone, with the port budgets resolved against that corner's clock arrival
     - the timer on the netlist, which must match every object
   * - ``hold_buffers.log``, ``power_ratio.log``
     - the hold-buffer and idle-power checks on the same layout
     - none, copied from check-hold and check-power

The SDC in the repository sources the sign-off command's procedures to find
the mean clock arrival, so the chip should read the hand-off SDC, in which
that reference is resolved. Shift has no Liberty model.

The models are written without the ports' driving cell, which would
otherwise be counted into every arc. Their setup and hold arcs carry the
5% on-chip-variation derate of the block's constraints, but their
clock-to-output arcs do not, so the chip must derate the block's cell
delays by 5% as it derates its own. With that derate the models agree with
flat timing of the routed block as below, the model being the more
pessimistic (``make handoff-check`` compares 18 ports of the three
interfaces at each corner against a 10 ps limit). The reset pins get
ordinary setup and hold arcs, which are tighter than the block's own bound
on them, and scan_mode, scan_en and scan_out have no arcs in functional
mode.

.. list-table:: Largest difference of model and flat timing (ps)
   :header-rows: 1

   * - ports
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - outputs, SS, TT, FF
     - 1.2, 1.0, 0.7
     - 1.2, 1.0, 0.7
     - 1.8, 1.0, 0.8
     - 1.1, 0.3, 0.6
   * - inputs, SS, TT, FF
     - 10.7, 6.6, 5.4
     - 10.7, 6.6, 5.4
     - 7.3, 4.9, 3.7
     - 10.0, 5.6, 3.8

The input models of 1.0 and 1.1 are 10.7 ps more pessimistic than flat
timing at the setup of host_rsp_ready at SS, over the 10 ps that the
read-back allows, so ``make handoff-check`` fails on their views. The
error is on the safe side: a top timed with them loses up to 10.7 ps of
margin at that pin and sees no false pass. Its cause has not been looked
into.

The views of each release come from its delivered layout, with sign-off's
parasitics and the own checks' logs of that layout. On 1.2 and 1.3 every
read-back passed at SS, TT and FF, and each one failed on its damaged view.
On 1.0 and 1.1 every read-back passed except the model comparison at SS
above. The targets stop at that failure, so the damaged-view tests, which
test the read-back rather than the views, ran on the views of 1.2 and 1.3
only.

Release 1.1
-----------

Release 1.1 adds the ring register ERROR_ACCESS at byte address 0x18, which
records the memory number and word index of the design access that set
error bit 0 (interface, Recorded design access). Before 1.1 a read of 0x18
returned zero with the response's error bit set; it now returns the
register without it. Error events of accesses taken just after rst_core_n
rises are no longer lost.

For the chip the boundary does not change. The outline, pins, their order
and shapes and the supply pins are those of 1.0, and the abstract
``bae.lef`` of 1.1 equals 1.0's byte for byte. ``make eco1-handoff`` stops
at the model comparison (Hand-off views) before it compares the two
abstracts, so on the delivered layouts they were compared by the target's
own ``cmp`` command, run on its own. Budgets, clocks, resets and the
power-up sequence are unchanged. The change is made as an ECO on the
layout of 1.0 (runs/14_eco1.rst). In the delivered layout no cell of 1.0
moved, 776 cells were added, 128 removed and 1,555 nets rerouted.

What the chip sees change:

* the hand-off views (Liberty, netlists, SPEF, SDC, GDS), which come from
  the ECO's layout. The constraints of 1.1 bound one more crossing, from
  the held memory number and index on the clk_core side to ERROR_ACCESS on
  the clk_ring side, and the echo of the error toggles now starts at the
  ring side's record of them.
* the scan chains: 132 flip-flops more, in segments of the existing
  chains, so a pattern shifts more cycles (Scan).
* clk_ring: the new ERROR_ACCESS flip-flops hang on leaf buffers of their
  own, and clk_ring's spread is wider than in 1.0 (Clocks).
* power: the 62 new flip-flops on the ring node's clk_core side run on the
  ungated clock, so idle standard-cell power is a larger share of full
  load than in 1.0 (Supply).

Release 1.2, the 1,200 MHz grade
--------------------------------

Release 1.2 is release 1.1 at clk_core 1,200 MHz and clk_emu 600 MHz. The
function, the registers and the interface are those of 1.1, and so are the
outline, pins, pin order and supply pins, so the chip can take either grade
in the same slot. The grade is laid out from synthesis with the same
floorplan, grid and clock structure (runs/15_grade.rst), so its cells,
wiring and hand-off views are its own.

=========  ========  ========  ===============================================
clock      1.1       1.2       note
=========  ========  ========  ===============================================
clk_core   909 ps    833 ps    setup uncertainty 25 ps (27 in 1.1)
clk_emu    1,818 ps  1,666 ps  setup uncertainty 50 ps (54.5), edges aligned
clk_host   2.5 ns    2.5 ns    unchanged
clk_ring   10 ns     10 ns     unchanged
=========  ========  ========  ===============================================

The port delays stay in absolute time (820 ps design side, 1,375 ps
backdoor, 4 ns ring), so the fabric and host controller keep their own
budgets. The tile's share on the design side falls to about 796 of 1,666 ps,
the scan ports get 333.2 ps (40% of 833 ps) in functional mode, and the
resets are bounded to 833 ps from the pin to their synchronizers. The
bounds inside the tile on the ring handshake, the error events and the scan
paths keep 1.1's 909 ps, because they do not depend on the period.

Its clock arrival, port margins, power, scan chains and hand-off model
figures are in the tables of the sections above. Since the grade was laid
out from synthesis, none of them is 1.1's, and fabric tiles that balance
to clk_emu must take the grade's figures.

What else the chip sees change:

* power: the specification's macro figures scale with the clock
  (Supply).
* nothing at the boundary: the grade's ``bae.lef`` equals 1.0's byte for
  byte (``make grade-handoff``).

Release 1.3, the two-slice derivative
-------------------------------------

Release 1.3 is release 1.1 with two macros per bank instead of four. The
function, the registers, the port list, the clocks and the budgets are
those of 1.1, and the tile holds half the storage: 16 storage macros,
2,048 rows of 128 bits, 256 Kbit. A descriptor whose rows would pass bank
row 255 at 128-bit rows is refused, by the interface specification's rule
for any slice count, so a memory plan of 1.1 must be halved to fit.
CONFIG reads 0x0000_0802 (eight banks, two slices) where 1.1 reads
0x0000_0804, and that is how the chip's software tells the tiles apart.
The tile was laid out from synthesis in an outline of its own
(runs/18_derivative.rst), so none of its views is interchangeable with
1.1's.

The die is 207.036 x 148.5 um (30,744.8 um2) and the core 204.876 x
146.34 um, 1.08 um inside the die. The outline is derived as 1.0's was,
but it is not frozen yet. The bank rows lie along the north and south
edges, with the descriptor and the FIFO macros in the central band, so the
design-side and backdoor pins keep to the band's stretch of the west and
east edges. Pins keep 1.1's edges, layers and name order.

.. table:: Pins of release 1.3 (um)

   =====  =====  ====  ===================  ===================
   edge   layer  pins  span                 clock pin
   =====  =====  ====  ===================  ===================
   west   M4     293   y 49.404 to 99.084   clk_emu, y 74.268
   east   M6     264   y 49.424 to 99.088   clk_host, y 74.320
   south  M5     72    x 21.852 to 185.196  clk_ring, x 104.652
   north  M5     36    x 23.004 to 184.044  clk_core, x 105.804
   =====  =====  ====  ===================  ===================

The west pins are 0.17 um apart on average, against about 0.5 um in 1.1,
so the fabric's wires must fan in to a 50 um stretch of the edge.

The trees are shorter than 1.1's, so the clocks arrive earlier (Clocks),
and fabric tiles that balance to clk_emu must take the derivative's
figures.

What else the chip sees differ from 1.1:

* power: idle standard-cell power is a larger share of full load than in
  1.1, because the ports and the ring node keep their size while the row
  engine and banks halve (Supply). The static drop analysis feeds the die
  from 12 bumps a rail.
* the scan chains are shorter (Scan).

Both tiles' views name the block ``bae``: the LEF macro, the Liberty cell,
the netlist's module and the GDS top cell. A chip that uses both tiles
cannot tell their cells apart by name, and must rename one tile's views,
all four consistently, when it reads them in. The macros inside
(fakeram_256x64, fakeregfile_64x64) and the standard cells are the same
cells in both GDS files.

Estimates
---------

The fakeram_256x64 and fakeregfile_64x64 macros come with a typical Liberty
only, so these figures are estimates:

* timing through the macros at SS and FF, which the constraints derate by
  10% each way instead of 5%. This includes the 50 ps hold of the macro
  inputs and the macros' read paths.
* the macros' power, and the static drop that it causes (Supply).

The tile's Liberty models carry the same estimate in every arc that passes
a macro. The idle-power ratio counts standard cells only.
