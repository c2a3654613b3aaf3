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

Run 19 laid every release out again, because the scheduler changed (the
backdoor's early write-back, plan section Slots and bank use). The outline,
pins, pin order and supply pins did not change, and neither did the port
list, the budgets or the power-up sequence. The section Layouts of run 19
gives the figures that moved. Other layout figures below name the run that
measured them, on the earlier layouts of the same boundary. Figures that
rest on the macros' typical-only Liberty are estimates (see Estimates).

Outline and pins
----------------

The outline is frozen. The die is 269.784 x 193.32 um (52,154.6 um2) and the
core 267.624 x 191.16 um (51,159.0 um2), 1.08 um inside the die on every
side. Coordinates are taken from the south-west corner of the die. The eight
banks stand in two rows of four with the row engine between them, the design
port and the descriptor table sit in the west strip, and the four FIFO
macros are stacked on the east edge.

Each interface has an edge of its own. Its pins are spread in name order
over the middle 80% of the edge, with the interface clock in the middle of
the group and its reset just before it. Every pin is snapped to a track of
its layer, so the step between pins takes two values.

.. table:: Pins in run 13 (um)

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

In run 13 the pin shapes touch the die edge and measure 0.084 x 0.024 um on
M4, 0.024 x 0.084 um on M5 and 0.070 x 0.032 um on M6, and no signal net
goes above M7. Signals are routed on M2 to M7, and M8 and M9 carry the
supply mesh only.

Supply
------

The tile has one supply pair, VDD and VSS. The grid climbs from the cell
rails on M1 and M2 through straps on M5 to M7 into a mesh of M8 and M9. The
M9 straps run the height of the core (y 1.071 to 192.249 um) and are the
tile's supply pins, so the chip's bumps or straps must land on them. Every
mesh strap is 1.8 um wide, with one of each net every 12.5 um.

.. table:: Top mesh in run 13 (um)

   =====  ==========  ===  ===========================  ======
   layer  direction   net  centrelines                  straps
   =====  ==========  ===  ===========================  ======
   M9     vertical    VSS  x = 3.08 + 12.5 k to 265.58  22
   M9     vertical    VDD  x = 9.33 + 12.5 k to 259.33  21
   M8     horizontal  VSS  y = 3.08 + 12.5 k to 190.58  16
   M8     horizontal  VDD  y = 9.33 + 12.5 k to 184.33  15
   =====  ==========  ===  ===========================  ======

The static drop analysis of run 13 took the supply from package bumps above
the tile, one per rail every 50 um in both directions. VDD and VSS bumps
alternate 25 um apart along common rows at y = 25, 75, 125 and 175 um. Each
bump lands on a 16 um pad, which feeds every M9 strap of its net lying
wholly under it at nine points 2 um apart. The points are written from the
final DEF by scripts/power_sources.py.

.. table:: Feed points of the drop analysis in run 13

   ===  =============================  ====  ==============  ===========
   net  pad centres (um)               pads  straps per pad  feed points
   ===  =============================  ====  ==============  ===========
   VDD  x = 9.892 + 50 k, k = 0 to 5   24    1               216
   VSS  x = 34.892 + 50 k, k = 0 to 4  20    2               360
   ===  =============================  ====  ==============  ===========

The analysis took the specification's 2.0 mW for each fakeram_256x64 and
1.2 mW for each fakeregfile_64x64 (70.8 mW in all), and added the power that
the macros' Liberty and the standard cells give for the workload. In run 13
that made 148.3 mW at TT, with 42.4 mW from the macros' Liberty and 35.1 mW
of standard cells, and the worst static drop was 1.66% on VDD (11.6 mV) and
1.30% on VSS (9.1 mV) at 0.7 V, against 3% per rail. The 3% was judged on
the tile alone, from ideal bumps, so the chip's drop down to the bumps adds
to these figures, and a sparser feed needs a new analysis.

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

The arrivals below run from the clock port to the register and macro clock
pins. Earliest, latest and skew come from our clock check without the OCV
derates, and the mean is sign-off's mean arrival, from which the port
budgets count. Fabric tiles that exchange design-side signals with ``bae``
should match the clk_emu mean at each corner.

.. table:: Clock arrival in run 13 (ps)

   ========  ======  ========  =====  ======  ====
   clock     corner  earliest  mean   latest  skew
   ========  ======  ========  =====  ======  ====
   clk_core  SS      265.3     298.5  317.0   51.7
   clk_core  TT      194.1     217.9  232.9   38.8
   clk_core  FF      155.7     174.2  187.6   31.9
   clk_emu   SS      284.7     300.9  323.3   38.7
   clk_emu   TT      209.7     221.0  238.3   28.6
   clk_emu   FF      166.1     177.8  191.8   25.7
   clk_host  SS      298.8     329.8  351.2   52.4
   clk_ring  SS      282.7     301.9  322.2   39.5
   ========  ======  ========  =====  ======  ====

The specification allows 380 ps of insertion on clk_core and clk_emu and
60 ps of skew in each domain, macro clock pins counted. At TT and FF the
skew of clk_host in run 13 was 37.6 and 27.3 ps, and that of clk_ring 29.1
and 21.7 ps. The latest clk_host sink at SS is the lockup latch of scan
chain 14, which opens on the falling edge. In shift the scan clock enters
all four trees, which are balanced at their roots by pairs of inverters to
within 10 ps of the latest. Its mean arrival in run 13 was 299.7 ps at SS,
218.8 ps at TT and 174.9 ps at FF.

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

The thinnest input margin of run 13 is hold on the design side at FF,
+26.5 ps (emu_req_wdata[67] into u_emu.request_q). A fabric register whose
clk_emu arrives ahead of the tile's mean must cover the difference with its
clock-to-output and wire delay. Output setup kept at least +480.9 ps at SS
(host_rsp_data[3]) and output hold +44.6 ps at FF (emu_rsp_rdata[116]) in
run 13. These port margins were timed in OpenROAD on sign-off's parasitics
of that corner, with the budgets counted from sign-off's reference register.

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
the scan period (4,000 ps) each way from the mean clk_scan arrival. Shift
hold in run 13 kept +21.8 ps at SS, +14.2 ps at TT and +7.5 ps at FF. The
chain table, with the length, domains and lockup latches of each chain, is
in the plan, section Scan. Every chain holds 637 flip-flops, except chain 10
with 625. Note that only functional mode and
shift are timed, and capture with scan_mode high and scan_en low has no mode
of its own.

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
delays by 5% as it derates its own. With that derate, outputs agree with
flat timing of the routed block within 1.1 ps in run 13, and inputs within
6.2 ps at SS, 4.6 ps at TT and 3.4 ps at FF, the model being the more
pessimistic (``make handoff-check`` compares 18 ports of the three
interfaces at each corner against a 10 ps limit). The reset pins get
ordinary setup and hold arcs, which are tighter than the block's own bound
on them, and scan_mode, scan_en and scan_out have no arcs in functional
mode.

The views of release 1.0 were built and read back on a copy of the build
of run 13, with sign-off's parasitics and the own checks' logs. Every
read-back passed at SS, TT and FF, and each one failed on its damaged view.

Layouts of run 19
-----------------

Each release was built again by its own target, 1.1 as its ECO on the new
final database of 1.0, and signed off (runs/19_backdoor_write_rate.rst).
For the chip the ports behave as before, except that backdoor write bursts
now keep one access a slot, or the host's beat rate, at fold 2 as at the
other folds. The hand-off views come from the new layouts.

.. table:: Clock arrival of release 1.1 in run 19 (ps), macro clock pins counted

   ========  ======  ========  =====  ======  ====
   clock     corner  earliest  mean   latest  skew
   ========  ======  ========  =====  ======  ====
   clk_core  SS      295.4     338.4  349.4   54.0
   clk_core  TT      216.2     249.3  262.6   46.4
   clk_core  FF      173.0     200.5  214.6   41.6
   clk_emu   SS      304.0     340.4  346.8   42.8
   clk_emu   TT      225.0     250.4  257.0   32.0
   clk_emu   FF      180.0     201.0  209.2   29.2
   clk_host  SS      317.3     371.8  373.2   55.9
   clk_ring  SS      289.4     336.5  344.5   55.1
   ========  ======  ========  =====  ======  ====

The trees are about 40 ps later than those of run 13 at SS, so a top that
balances its own registers against the tile's must take these means.

.. table:: Figures of run 19 that the chip sees

   ======================  =====================  =====================  =====================  =====================
   figure                  1.0                    1.1                    1.2                    1.3
   ======================  =====================  =====================  =====================  =====================
   setup WNS, func SS      +31.7 ps               +30.9 ps               +42.8 ps               +119.0 ps
   hold, func at FF        +7.9 ps                +6.6 ps                +8.2 ps                +8.2 ps
   shift hold SS, TT, FF   +14.4, +14.8, +7.9 ps  +14.0, +14.1, +6.6 ps  +24.6, +15.1, +8.2 ps  +25.3, +14.8, +8.2 ps
   power at TT (workload)  146.7 mW               147.3 mW               160.7 mW               88.3 mW
   drop VDD, VSS           1.66%, 1.46%           1.64%, 1.47%           1.94%, 1.52%           1.85%, 1.64%
   model against flat, SS  10.7 ps                10.7 ps                7.3 ps                 10.0 ps
   scan chain lengths      633 to 637             633 to 668             645                    483 to 485
   ======================  =====================  =====================  =====================  =====================

The timing models of 1.0 and 1.1 are 10.7 ps more pessimistic than flat
timing at the setup of host_rsp_ready at SS, which is over the 10 ps that
the read-back allows, so ``make handoff-check`` fails on their views. The
error is on the safe side, so a top timed with them loses up to 10.7 ps of
margin at that pin and sees no false pass.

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
``bae.lef`` of 1.1 equals 1.0's byte for byte. Budgets, clocks, resets and
the power-up sequence are unchanged. The change is made as an ECO on the
layout of 1.0 (runs/14_eco1.rst). On the layout of run 19 no cell of 1.0
moved, 776 cells were added, 128 removed and 1,555 nets rerouted.

What the chip sees change:

* the hand-off views (Liberty, netlists, SPEF, SDC, GDS), which come from
  the ECO's layout. In run 19 the model's read-back fails at host_rsp_ready
  (Layouts of run 19). The constraints of 1.1 bound one more crossing, from
  the held memory number and index on the clk_core side to ERROR_ACCESS on
  the clk_ring side, and the echo of the error toggles now starts at the
  ring side's record of them.
* the scan chains: 132 flip-flops more, 10,320 in all in run 19, in chains
  of 633 to 668, so a pattern shifts 668 cycles instead of 637.
* the margins in run 19: hold at FF is +6.6 ps in both modes (+7.9 ps in
  1.0), clk_core skew at SS is 54.0 ps (53.6 ps) and clk_ring skew 55.1 ps
  (47.9 ps).
* power: the 62 new flip-flops on the ring node's clk_core side run on the
  ungated clock, so idle standard-cell power is 6.17% of full load
  (5.85% in 1.0) in run 19.

Release 1.2, the 1,200 MHz grade
--------------------------------

The layout figures of this section are those of runs 15 and 16, on the
earlier layout of the same outline and pins. Those of run 19 are in
Layouts of run 19.

Release 1.2 is release 1.1 at clk_core 1,200 MHz and clk_emu 600 MHz. The
function, the registers and the interface are those of 1.1, and so are the
outline, pins, pin order and supply pins, so the chip can take either grade
in the same slot. The grade was laid out again from synthesis with the same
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

Mean clock arrival in sign-off, from which the port budgets count (ps):

========  =====  =====  =====
clock     SS     TT     FF
========  =====  =====  =====
clk_core  313.5  232.1  187.3
clk_emu   306.0  227.7  185.0
clk_host  329.6  239.3  191.0
clk_ring  305.9  227.2  184.5
========  =====  =====  =====

clk_emu arrives about 3 ps later than in 1.1 at SS (302.8 ps), and fabric
tiles that balance to it should take the grade's figure. Skew of clk_core
is 58.8, 47.8 and 40.4 ps at SS, TT and FF and its insertion 335.2 ps at
SS, against 60 and 380 ps.

What else the chip sees change:

* power: 159.2 mW at TT under the workload's full load, of which 120.2 mW
  is the macros' estimate at the scaled figures of the specification, and
  idle standard-cell power is 6.03% of full load (run 16; 5.96% in run 15,
  with other random traffic in the workload run). The static drop is 1.83%
  on VDD and 1.47% on VSS.
* the scan chains: 16 chains of 637 to 645 flip-flops, so a pattern
  shifts 645 cycles.
* the margins: hold at FF is +8.4 ps in both modes (+5.8 ps in 1.1), and
  clk_core skew at SS is 58.8 ps (57.7 ps), now the thinnest margin.
* port timing, from sign-off's timing of the grade: input hold on the
  design side at FF is +16.6 ps (emu_req_wdata[64] into u_emu.request_q,
  +24.7 ps in 1.1), so a fabric register whose clk_emu arrives ahead of
  the tile's mean has less to spare. Input setup keeps at least +238.4 ps
  at SS (host_rsp_ready), output setup at least +310.9 ps at SS
  (emu_rsp_rdata[72]) and output hold +53.9 ps at FF (host_rsp_data[26]).
* the hand-off views of ``make grade-handoff`` in ``build/bae_1200/handoff``.
  Every read-back passed, each failed on its damaged view, the models of
  the grade agree with flat timing within 4.8, 4.8 and 3.4 ps at SS, TT
  and FF, and its ``bae.lef`` equals 1.0's byte for byte.
* its sign-off: ``SIGNOFF PASS`` with the release bars (run
  16_bench_model). The one item that had stayed open, a gate-level
  testbench run that failed on a fault of the testbench's own model,
  closed when the model was mended; the layout, its views and every figure
  above are unchanged.

Release 1.3, the two-slice derivative
-------------------------------------

The layout figures of this section are those of run 18, on the earlier
layout of the same outline and pins. Those of run 19 are in Layouts of
run 19.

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

The trees are shorter than 1.1's, so the clocks arrive earlier, and
fabric tiles that balance to clk_emu should take these figures. Mean clock
arrival in the derivative's sign-off, from which the port budgets count
(ps):

========  =====  =====  =====
clock     SS     TT     FF
========  =====  =====  =====
clk_core  240.5  176.1  141.1
clk_emu   238.4  173.5  139.1
clk_host  243.3  175.7  139.6
clk_ring  235.2  171.9  138.5
========  =====  =====  =====

What else the chip sees differ from 1.1 (run 18_derivative):

* power: 85.7 mW at TT under the workload's full load, with the macros at
  the specification's figures, and idle standard-cell power 8.25% of full
  load (5.67% in 1.1), because the ports and the ring node keep their size
  while the row engine and banks halve. The static drop is 1.80% on VDD
  and 1.67% on VSS, with 12 bumps a rail on this die.
* the scan chains: 16 chains of 475 to 485 flip-flops, so a pattern shifts
  485 cycles.
* the margins: hold at FF is +8.5 ps in functional mode, and shift hold is
  +5.0 ps at TT (scan_in[15]); clk_core skew at SS is 59.3 ps of the 60.
  Output hold on the design side is +53.0 ps at FF (emu_rsp_rdata[82]).
* the hand-off views of ``make s2-handoff`` in ``build/bae_s2/handoff``.
  Every read-back passed, each failed on its damaged view, and the models
  agree with flat timing within 5.9, 4.1 and 3.2 ps at SS, TT and FF. The
  abstract is the derivative's own.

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
* the macros' power, 113.2 mW of the 148.3 mW at TT in run 13.
* the static drop that this power causes, 1.66% on VDD and 1.30% on VSS in
  run 13.

The tile's Liberty models carry the same estimate in every arc that passes
a macro. The idle-power ratio counts standard cells only.
