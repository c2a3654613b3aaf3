Speed grade of release 1.2
==========================

Release 1.2 is release 1.1 at clk_core 1,200 MHz (833 ps) and clk_emu
600 MHz (1,666 ps), in the same outline and pin-out, so that the board can
take either grade in the same slot. The function, the RTL and the testbench
are those of 1.1. ``make grade`` applies the ECO's patch to a copy of the
frozen sources as ``make eco1`` does, retimes the copy's constraints with
``scripts/grade_source.py`` and lays the copy out from synthesis by the same
stage scripts, with the same floorplan, macro and pin placement, power grid
and clock structure, into ``build/bae_1200``. ``signoff/bae_1200.toml``
judges it against the grade's locked limits. Every run here is on 8 threads.

The retimed constraints differ from 1.1's in nine lines and a note at
their head: the two periods, the two setup uncertainties (25 and 50 ps, 3%
of each period), the functional scan-port delays (333.2 ps, 40% of 833 ps,
as the grade's limits ask), and the three bounds that must stay within one
clk_core period, those of the FIFOs' Gray pointers and of the reset pins
(833 ps). The bounds of the ring handshake, the error events, the scan
inputs of chains 13 to 15 and the scan hops keep 1.1's 909 ps, because none
of them depends on the period (design review, G1). The script stops if any
of these lines is missing or if any other figure of the old clocks is left.
It was seen to stop on 1.0's constraints (six kept bounds instead of seven)
and on a copy with an added bound of 909 ps.

Budgets at 833 ps
-----------------

Before the build, the plan's budgets were recomputed at 833 and 1,666 ps on
the routed layout of 1.1, with its constraints retimed in full (every bound
at 833 ps), in OpenROAD on sign-off's parasitics (design review, G1 to G3).
None of the faults needs an RTL change. A scan-input bound of 833 ps would
leave about 26 ps between functional setup and shift hold on scan_in[13] to
scan_in[15], less than one hold cell (G1), so the final constraints keep
909 ps there. The i x W product is 3 ps short as 1.1 placed it (G2), and the bank
clock-gate enables would be short only at an insertion near the 380 ps
limit (G3). The transfers between clk_emu and clk_core, the forwarding loop,
the request data gate (+368.7 ps) and every port budget close at 833 ps on
1.1's layout.

Placement
---------

Synthesis against the grade's final constraints gives 49,924 cells
(50,205 for 1.1 at 909 ps) with 1.4% SLVT. Placed timing at SS, with the
scan flops, lockup latches, clock gates, OCV and uncertainty in and ideal
clocks, met the period before the tree in each of the four layouts. That
of the final layout:

.. code-block:: text

   place: global   wns    -93.5 ps, tns    -1004.9 ps
   place: repaired wns   -113.9 ps, tns     -766.3 ps
   place: legal    wns   -106.8 ps, tns     -806.6 ps
   place: timed    wns     47.3 ps, tns        0.0 ps

The worst placed path was the scheduler's conflict check from the design
port's phase bit (u_emu.mid_cycle_q to u_scheduler.conflict_q), +47.3 ps,
and in the first two layouts the design side's i x W product (+48.8 ps).
With that each layout went on through routing. The timing-driven placer pulled the address
unit west beside the descriptor macro, where 1.1 had it at the east end of
the band, and split the host port's logic between the west, beside the
address unit, and the east edge beside its FIFO macros (picture of the
final layout below, drawn by ``make doc-picture DOC_PICTURE_DEF=build/bae_1200/7_eco.def
DOC_PICTURE=runs/15_grade.png`` from the final DEF, in the colours of the
README's picture).

.. image:: 15_grade.png
   :width: 480
   :alt: floorplan of the grade's final layout, macros and standard cells by unit

What failed on the way
----------------------

The first layout met timing in sign-off (func setup +33.8 ps at SS on
scan_in[14], hold +28.2 ps at SS) but failed the crossings check:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail synchroniser/u_host.u_req_fifo.write_gray_q: u_host.u_rsp_fifo.read_gray_q[6]
         to u_host.u_rsp_fifo.u_read_gray_sync.stage1_q[6]: stage 1 of 2 must feed one
         flip-flop of its own clock and nothing else, and feeds scan_lockup_14_18, ...

The scan stitch already kept a synchronizer's first stage from ending a
chain, but here one ended a run of its clock branch inside chain 14, so it
drove the lockup latch into the next branch. The stitch now moves the last
other flop of such a run behind it. In the grade this moved one flop
(stage2_q[5] of the same synchronizer); 1.0's and 1.1's chains have no such
run, and 1.0 rebuilt from placement with the new stitch gave a final DEF
and netlist equal to run 14's byte for byte. The sign-off run was stopped
after this item.

The first two layouts were built with every bound of one period retimed
to 833 ps. The second met timing (func setup +27.1 ps at SS on scan_in[14],
hold +5.5 ps at FF) and its sign-off, recorded in runs/signoff.csv, failed
one item, the gate-level simulation of the synthesis netlist in
+test=reset_host from start seed3:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
         fail synth/test=reset_host: fails from seed3: BENCH FAIL, after: 9514943 ERROR design
         port: read of memory 40 index 199 taken at cycle 5705 returned e8d328ae..., expected
         1152547c... (known 00000000000000000000000000000000)

The word's history in the testbench trace is a fill (e8d328ae...), a write
burst that rst_host_n cut before it reached the word, and a second burst
queued with 1152547c... that rst_host_n also cut before it started. The
tile kept the fill, which the interface specification allows for both cut
bursts. The testbench's model is at fault: when a burst is queued, the
model takes its current guess for each word as the prior, and for a word
still uncertain from the first cut burst that guess is the first burst's
value, so the fill drops out of the candidates once the second burst is
cut. The same run of the RTL fails in Verilator at 833 ps with
+verilator+seed+11, and at 909 ps with seeds 38, 42, 44, 50 and 58 (five of
36 tried), so releases 1.0 and 1.1 carry the same weakness and passed only
with the seeds that sign-off uses. A copy of the model that adds the
earlier candidates to those of a cut burst passes every one of these runs,
and the gate-level run from seed3 as well. The testbench is locked for this
release, so the item stands in ``signoff/pending`` and the fix waits for
the next testbench release. Every layout of the grade meets it the same
way, since the run depends on the testbench and the seed, not on the
layout.

The budget review gave no reason to retime the bounds of the ring
handshake, the error events, the scan inputs and the scan hops, and a
reason against it for the scan inputs (G1), so the third layout kept 909 ps
on them. Its synthesis and placement came out slightly different (placed
+47.3 ps), and after routing one read of the host request FIFO missed:

.. code-block:: text

   route: extracted setup wns    -35.4 ps, tns      -35.4 ps, hold wns      6.2 ps
   u_host.u_req_fifo.u_ram[1].u_macro/rdata_out[12] (fakeregfile_64x64)   67.2 fF
   _081248_/Y (AO32x1_ASAP7_75t_R)   544.5 ps   (u_host.u_req_fifo.out_data_q[76]/D: -35.45 ps)

The placer had put out_data_q[76] and its two gates at x = 43 um, beside
their loads in the address unit, 215 um from the macro at the east edge,
and the route stage's repair had left the long wire as it was. The clock
round then delayed the macro's read clock to even it with the registers, as
its script assumes the read paths have 100 ps to spare, and took the path
to -54.6 ps. The grade's clock round (``flow/grade_clock.tcl``) now follows
the release's with setup repair, which buffers such a wire, and hold repair
after it. The fourth layout is the third with that round:

.. code-block:: text

   eco: before   setup wns    -35.4 ps, tns      -35.4 ps, hold wns      8.5 ps
   eco: 28 macro clock pins delayed, 28 buffers
   eco: after    setup wns     25.6 ps, tns        0.0 ps, hold wns      8.5 ps

Release 1.0 and 1.1 keep their clock round unchanged, so their stages are
not redone.

The detailed router left 49 markers in the third and fourth layouts, 32 of
them shorts on M6, all in one patch under the north edge between x = 113
and 126 um, where the scan ports come in ("more nets than tracks"). The
reroutes of the clock round brought them to 30 and those of the shift round
to none, and sign-off's routing and DRC checks find nothing. The second
layout had none there, so the patch is as sensitive to the placement as
the south bank rows were in run 12.

Result
------

Sign-off of ``signoff/bae_1200.toml`` on the fourth layout, with
``--record`` (runs/signoff.csv):

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN bae_1200 (not signed off): 28 passed; open: gatesim

The only item that does not pass is the listed gate-level run. The frozen
check compares ports, pins, pin order and outline with 1.1's final DEF, and
all four are equal. ``make grade-equiv`` proves the grade's final netlist
equal to the RTL it was built from:

.. code-block:: text

   equiv: layout: EQUIVALENT (exit 0) in 14 s
   equiv: layout: compare points 3413 of 3413, open 0, broken 0, one-sided 0

Slack in sign-off, in ps, release 1.1 at 909 ps against the grade at
833 ps. TNS is 0 in every mode and corner of both. The function's own worst
path leaves out the scan inputs and scan data pins (``make grade-paths``).

.. list-table::
   :header-rows: 1

   * - check
     - 1.1 SS / TT / FF
     - 1.2 SS / TT / FF
   * - func setup, worst
     - +48.1 / +178.4 / +247.3
     - +41.3 / +175.3 / +215.0
   * - func setup, the function alone
     - +71.0 / +262.1 / +300.0
     - +41.3 / +175.3 / +225.0
   * - func hold
     - +23.0 / +14.2 / +5.8
     - +28.1 / +15.7 / +8.4
   * - shift setup
     - +4,321.2 / +4,429.3 / +4,487.8
     - +4,317.3 / +4,427.7 / +4,489.7
   * - shift hold
     - +23.0 / +14.2 / +5.8
     - +28.1 / +15.7 / +8.4

Worst paths before and after. In 1.1 the worst functional path at SS was
the scan input scan_in[14] into a scan data pin (+48.1 ps), and the
function's own the backdoor's i x W product (+71.0 ps). In the grade the
function itself is the worst at SS: the design side's range check after
the i x W product (design_s3_index_q[2] to design_s4_out_of_range_q,
+41.3 ps), then a bank read into the row engine's window (+41.9 ps). The
scan inputs, with 1.1's bound kept, follow at +60.7 ps (scan_in[15]). At TT
and FF the worst are bank reads into the window, on the macros'
typical-only view, and at FF a scan hop behind a lockup latch (+215.0 ps).

Other figures, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 at 909 ps
     - 1.2 at 833 ps
   * - cells after synthesis
     - 50,205
     - 49,924
   * - cells placed, with buffers, taps and repair
     - 66,029
     - 66,698
   * - cell area without fill and taps
     - 9,145.7 um2
     - 9,424.2 um2
   * - hold buffers
     - 3.56% of cell area
     - 3.40%
   * - SLVT share
     - 4.94%
     - 8.34%
   * - clk_core skew, SS / TT / FF
     - 57.7 / 38.9 / 31.9 ps
     - 58.8 / 47.8 / 40.4 ps
   * - insertion delay, clk_core and clk_emu at SS
     - 323.0 and 324.9 ps
     - 335.2 and 328.8 ps
   * - skew of clk_emu, clk_host, clk_ring at SS
     - 38.8, 52.4, 52.5 ps
     - 41.4, 54.5, 34.3 ps
   * - power at TT, workload full load
     - 147.6 mW (35.0 mW standard cells)
     - 159.2 mW (39.0 mW standard cells)
   * - idle standard-cell power
     - 5.65% of full load
     - 5.96%
   * - static drop, VDD / VSS
     - 1.63% / 1.35%
     - 1.83% / 1.47%
   * - worst slew at SS
     - 302.8 ps
     - 309.5 ps
   * - wire length
     - 1.087 M um
     - 1.207 M um
   * - longest scan chain
     - 668
     - 645

The macro power in the figures is the specification's, scaled by
1,200/1,100 (2.18 mW a RAM, 1.31 mW a register file), so 120.2 mW of the
159.2 mW is the macros' estimate. The wire grew by 11%. In this placement
the address unit and part of the host port sit in the west beside the
descriptor macro, far from the host port's FIFO macros at the east edge,
and the wires between them cross the die.

The margins that were thinnest in 1.1 moved as follows. Hold at FF is
+8.4 ps in both modes, 2.6 ps better than 1.1's +5.8 ps. clk_core skew at
SS is 58.8 ps, 1.1 ps worse than 1.1's 57.7 ps and 1.2 ps from the limit,
with 12 ps more insertion. The new tree won back hold but not skew, and the
skew at SS is now the thinnest margin of the grade.

Own checks on the grade's layout (``make grade-checks``), with sign-off's
parasitics: every one passes.

.. code-block:: text

   CHECK scan_shift_errors 0 0 PASS
   CHECK slvt_share_pct 8.34 32 PASS
   CHECK hold_buffer_area_pct 3.40 7 PASS
   CHECK clock_insertion_clk_core_SS_ps 335.2 380 PASS
   CHECK clock_skew_clk_core_SS_ps 58.8 60 PASS
   CHECK clock_insertion_clk_emu_SS_ps 328.8 380 PASS
   CHECK idle_power_ratio_pct 5.96 15 PASS
   CHECK backdoor_accesses_outside_slots_full_load 0 0 PASS
   CHECK backdoor_slots_lost_full_load 0 0 PASS
   check: pass  scan: longest chain 645 flops, 0.1% over the mean of 644.5 (limit 10%)
   check: all passed                  (floorplan, placement and final layout)

Hand-off
--------

``make grade-handoff`` built 1.0's views and the grade's in the build
folder of the fourth layout (45 minutes), read back the grade's and saw
each read-back fail on its damaged view. Every read-back passed, the timing
models came within 4.8, 4.8 and 3.4 ps of flat timing on the 18 ports at
SS, TT and FF, and the grade's abstract equals 1.0's, so the outline, pins
and pin order are those of 1.0 and 1.1:

.. code-block:: text

   CHECK model_port_error_SS_ps 4.8 10 PASS
   CHECK model_port_error_TT_ps 4.8 10 PASS
   CHECK model_port_error_FF_ps 3.4 10 PASS
   selftest: model comparison failed on its faulty input, as it must
   cmp build/bae/handoff/bae.lef build/bae_1200/handoff/bae.lef
   grade-handoff: the abstract of the grade equals that of release 1.0

The views are the GDS, the abstract, Liberty at SS, TT and FF (one corner
per session), the netlists with and without supplies, SPEF per corner and
the SDC of both modes at each corner at the grade's clocks. The hand-off
was not run again on the build of the clean checkout, whose layout is the
same byte for byte.

Clean checkout
--------------

``make signoff`` ran from a clean clone of 37d1f14 into an empty build
folder, on 8 threads. The clone was brought forward twice while 1.0 and 1.1
were being built and signed off, to 10851e3 and then to 115592b, before the
grade's stages began. The commits in between change the grade's constraint
script, its clock round, the clock round's make variable (which leaves 1.0's
stage inputs as they were), runs/signoff.csv and documents, and no input of
1.0's or 1.1's stages. The run took 3 hours and 7 minutes (11,232 s).

* Release 1.0: ``SIGNOFF PASS`` with the release bars (29 passed, record 30
  of 30), and every own check and all seven self-tests passed. The final DEF
  and netlist are those of run 14 byte for byte.
* Release 1.1: ``SIGNOFF PASS`` with the release bars (30 passed, record 30
  of 30), every own check passed and ``eco1-equiv`` proved the ECO netlist
  equal to the patched RTL. The final DEF and netlist are those of run 14
  byte for byte.
* Release 1.2: rebuilt from synthesis, with a final DEF and netlist equal
  byte for byte to those of the fourth layout above. With the release bars
  the verdict is ``SIGNOFF FAIL``: 29 passed, record 30 of 30, and gatesim
  failed on the listed testbench item, which the release bars count as a
  failure. Every own check of ``make grade-checks`` passed with the figures
  above, and ``grade-equiv`` proved the netlist equal to the RTL it was
  built from.

``make signoff`` therefore exits with an error, on the grade's open item
alone. It runs the three sign-offs one after the other. Once in this work
two sign-off runs overlapped in two build folders (a record run of the
grade beside a release-bars run of 1.0), and the memory in use reached
37.3 GB of the machine's 47 GB, against about 22 GB for one run alone
(run 14).

A pre-run of ``.ci/run`` on a clean clone of 623126b with an empty HOME
passed in 20 minutes (1,203 s), the grade's function checks included. The
commits after it change documents only.

Not run or not checked
----------------------

The grade's tree was built by the same scripts and settings as 1.1's. Its
only step of its own is the setup repair after the clock round, and no
setting of the tree was tried for the skew, which stands 1.2 ps from its
limit at SS.

The testbench's fix was tried only on a scratch copy of the model, outside
the repository, because the testbench is locked for this release. The RTL
runs with other seeds and random starts in Verilator were a probe beside
sign-off (60 seeds of +test=reset_host). In 4 of the 24 runs from a random
start at 833 ps the design port's two assertions fired on the first
clk_core edge, before the first reset, because registers that start at
random can show a known phase with the reset already released. Sign-off's
RTL runs start from zero and its gate-level runs carry no assertions, so
none of its checks sees this. It is a weakness of the assertions, not of
the tile.

The gate-level run that fails is run by sign-off only from its four
starts. The testbench's fault was found in that run and the RTL probe, and
other tests that cut two bursts on one word with resets could meet it too;
no search for them was made.
