Functional ECO of release 1.1
=============================

Release 1.1 adds the ring register ERROR_ACCESS (interface, Recorded design
access) to the signed-off layout of release 1.0 without rebuilding it. The
RTL, model, testbench and constraint change is the patch ``eco/eco1.patch``,
reviewed on its plan first (design review, E1 to E6). ``make eco1``
synthesizes the patched copy, copies the cones of the changed and new
registers into a copy of 1.0's final database and routes them, and
``make eco1-signoff`` signs the result off with ``signoff/bae_eco1.toml``.
Every run here is on 8 threads, starting from the final database of run 13
(the layout of 9be22a5).

The change
----------

The patch adds 132 flip-flops: the memory number beside the index in the
address unit's design stages 3 and 4 (39), the held and pending pair on the
ring node's clk_core side (62) and ERROR_ACCESS on its clk_ring side (31).
It also changes the inputs of 39 registers of 1.0: the ring's response data
and the header's error bit (address 0x18 is now a register), the ring side's
record of the error toggles (held at zero under the core-reset mask, review
row E1) and the echo synchronizer's first stage (the echo now comes from
that record, E3). ``eco/eco1.registers`` lists these 39.

Synthesis of the patched RTL gives 50,205 cells against 49,737 for 1.0. The
cones in front of the 39 changed inputs and the 132 new registers, back to
registers, macros and ports, are 539 gates.

What failed on the way
----------------------

Finding the changed registers by comparison failed. Synthesis restructures
logic far from the change: 11,912 of 23,549 register inputs had a different
gate structure in the two netlists, and the gate driving host_rsp_valid
changed from AOI21 to AO21 with the host port untouched. An equivalence run
of Yosys over all register inputs of the two netlists had not finished
after 33 minutes and was stopped. The registers are therefore listed with the
patch, and the equivalence proof of the final netlist against the patched
RTL shows whether the list is complete. It proved equal.

The first layout hung each new flip-flop on the leaf net of the nearest
existing register and bounded nothing between the new registers.

.. code-block:: text

   eco: after    setup wns   -725.0 ps, tns   -34644.1 ps, hold wns    -80.4 ps
   eco: 412 pins over their slew limit at the end

The 62 flip-flops of the ring's clk_core side had landed on one leaf, which
then drove 77 sinks with a 196 ps slew, and the round's hold repair put in
854 buffers, also on paths of 1.0 into flip-flops of the loaded leaves (the
host request FIFO's data registers among them). The worst setup ends were the new clk_core to clk_ring crossing,
timed as a synchronous path, because the round's session read the patched
constraints before the registers existed. The fix gave each cluster of up to
16 new flip-flops a leaf buffer of its own, a copy of the nearest leaf's,
driven from that leaf's parent net, and states the crossing's bound again
once the registers exist.

The second layout met setup (+60.8 ps) and hold (+7.1 ps) after its first
round, but 137 pins of the cones were over the slew limit once routed, the
worst on a 40-load enable driven by an AO21x1. The shift round's slew repair
fixed them and, in the same step, padded the scan input scan_in[14] with two
hold cells, which took its functional bound to -4.8 ps, as in run 13. Nets
of the cones with more than 10 loads now get a buffer, repair works with a
20% slew margin, and the later rounds repair hold only where it fails.

The first sign-off of the third layout failed on parasitics (348 of 68,946
nets without or with partial parasitics) and could not run power and drop
("net u_address.design_s4_index_q\[16\]$_DFFE_PP_ not found"). The new
cells had been created with plain brackets in their names, where the
database keeps them escaped, so the extraction and the netlist named the
nets apart. With the names escaped, the same layout passed sign-off
(``SIGNOFF PASS``, 29 checks, recorded), but the own clock check failed:

.. code-block:: text

   note: clk_core at SS: 9444 sinks (35 macros), earliest 265.3 ps at u_bank[2].u_slice[1].u_macro/clk, latest 326.6 ps at u_ring.range_access_q[1]$_DFFE_PP_/CLK
   CHECK clock_skew_clk_core_SS_ps 61.3 60 FAIL

The leaves of the ring node, beside which the new leaves of its clk_core
side hang, are among the latest of the tree (1.0's latest sink was at
317.0 ps), and a copy of such a leaf's buffer with 16 flip-flops came out
later still. The placements of the new leaves that followed were judged by
the same check at SS on OpenROAD's extraction of each layout, which equals
sign-off's:

.. list-table::
   :header-rows: 1

   * - new leaves
     - clk_core skew at SS
     - latest sink
   * - copy of the nearest leaf's buffer, beside it, 16 flops each
     - 61.3 ps (sign-off's parasitics)
     - a new flop, 326.6 ps
   * - the same, 8 flops each
     - 63.5 ps (sign-off's parasitics)
     - a new flop, 328.9 ps
   * - leaf buffer one level higher, 8 flops each
     - 71.3 ps
     - new flops the earliest, 248.4 ps
   * - copy of the last two buffers, one level higher
     - 65.0 ps
     - an address unit flop of 1.0, 330.4 ps
   * - no new leaves, two new flops on each existing leaf
     - 244.8 ps, 510 ps of insertion
     - a new flop far from its leaf
   * - beside the nearest leaf whose driving net has no new leaf yet
     - 184.0 ps, 449 ps of insertion
     - a new flop far from its leaf
   * - copy one size up, beside the nearest leaf, 16 flops each
     - 57.7 ps
     - a ring node flop of 1.0, 323.0 ps

The last one is the ECO's. The chains were rebalanced at the same time:
clusters now go into the chain that has taken the fewest new flops, since
with 8-flop clusters chain 15 had reached 713 flip-flops, 10.6% over the
mean.

Result
------

The rounds of ``make eco1``, on the round's own extraction:

.. code-block:: text

   eco: 16 nets of the cones buffered for fanout
   eco: edits, 0 cells resized or moved, 1422 nets rerouted
   eco: after    setup wns     60.8 ps, tns        0.0 ps, hold wns      7.1 ps
   eco: hold met at 7.1 ps, no repair
   eco: after    setup wns     51.1 ps, tns        0.0 ps, hold wns      7.1 ps
   eco: 0 pins over their slew limit at the end

The 132 flip-flops hang on 9 new leaf buffers and go into the chains in 9
segments. Chains 2, 8, 12, 13, 14 and 15 grew, the longest to 668
flip-flops, 3.6% over the mean of 644.5.

Sign-off of ``signoff/bae_eco1.toml`` on this layout, with ``--record``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 557 s
           note: placement: frozen.except allows 121 changes
   PASS  slack        39 of 39 items passed, 838 s
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 31 of 34361 compare points rest on 20000 random cycles (u_address.backdoor_s3_position_q[10], ...)
   PASS  goals        8 of 8 items passed
   figures: ... cell_area_um2=9145.7 wire_length_um=1.0869e+06 power_mw=147.62 setup_slack_ns=0.048089 hold_slack_ns=0.005797 ...
   SIGNOFF PASS bae_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run with the release bars on the same layout:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen figures, against the ECO's goals: 921 cells added (at most
1,000), 121 removed (150), 0 moved (0), 0 resized, 1,972 nets rerouted
(2,500).

The equivalence proof of the final netlist against the patched RTL
(``make eco1-equiv``):

.. code-block:: text

   equiv: layout: EQUIVALENT (exit 0) in 23 s
   equiv: layout: compare points 3413 of 3413, open 0, broken 0, one-sided 0

Slack in sign-off, before (run 13, release 1.0) and after (release 1.1), in
ps. The worst setup path in functional mode is the scan input scan_in[14]
into a scan data pin. The function's own worst path, with scan_en low and
the scan inputs and scan data pins left out, is given beside it
(``make function-paths``, OpenROAD on sign-off's parasitics).

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 SS / TT / FF
     - 1.1 SS / TT / FF
   * - func setup, worst
     - +48.4 / +179.5 / +247.9
     - +48.1 / +178.4 / +247.3
   * - func setup, the function alone
     - +71.0 / +262.2 / +300.8
     - +71.0 / +262.1 / +300.0
   * - func hold
     - +23.0 / +14.2 / +7.5
     - +23.0 / +14.2 / +5.8
   * - shift setup
     - +4,321.4 / +4,429.6 / +4,488.2
     - +4,321.2 / +4,429.3 / +4,487.8
   * - shift hold
     - +21.8 / +14.2 / +7.5
     - +23.0 / +14.2 / +5.8

Hold at FF fell by 1.7 ps, on a path of 1.0 from the request FIFO's read
pointer into a macro's read address (u_host.u_req_fifo.read_pointer_q[5] to
u_ram[1] raddr_in[5]). The new leaf buffers load their parent nets by one
input pin each, which moves the neighbouring leaves by a picosecond or two.
It is now the thinnest margin of the block.

Other figures, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells after synthesis
     - 49,737
     - 50,205
   * - cell area without fill and taps
     - 9,041.6 um2
     - 9,145.7 um2
   * - hold buffers
     - 3.44% of cell area
     - 3.56% (4,193 buffers, 325.9 um2)
   * - SLVT share
     - 4.99%
     - 4.94%
   * - power at TT, workload
     - 148.3 mW
     - 147.6 mW
   * - static drop, VDD / VSS
     - 1.66% / 1.30%
     - 1.63% / 1.35%
   * - wire length
     - 1.07 M um
     - 1.087 M um
   * - longest scan chain
     - 637
     - 668
   * - clk_core skew, SS / TT / FF
     - 51.7 / 38.8 / 31.9 ps
     - 57.7 / 38.9 / 31.9 ps
   * - insertion delay, clk_core and clk_emu at SS
     - 317.0 and 323.3 ps
     - 323.0 and 324.9 ps
   * - clk_ring skew at SS
     - 39.5 ps
     - 52.5 ps
   * - idle standard-cell power
     - 5.28% of full load
     - 5.65%

``make eco1-handoff`` built 1.0's views and the ECO's, read back the
ECO's and compared the abstracts. Every read-back check passed, the timing models
came within 6.2, 4.6 and 3.3 ps of flat timing on the 18 ports at SS, TT
and FF, and the abstract equals 1.0's:

.. code-block:: text

   CHECK model_port_error_SS_ps 6.2 10 PASS
   CHECK model_port_error_TT_ps 4.6 10 PASS
   CHECK model_port_error_FF_ps 3.3 10 PASS
   cmp build/bae/handoff/bae.lef build/bae_eco1/handoff/bae.lef
   eco1-handoff: the abstract of release 1.1 equals that of release 1.0

The list of changed registers was seen to fail the proof once: with
``u_ring.response_header_q[16]*`` left out of it, ``make eco1 eco1-equiv``
ends in a difference at the response header's error bit.

.. code-block:: text

   eco_cones: 38 inputs rewired on 38 registers, 132 new registers, 535 new gates
   equiv: layout: NOT-EQUIVALENT (exit 1) in 70 s
   equiv: layout: the designs differ at ring_out_data[16] in frame 367; suspect cell _069552_ (AND3x1_ASAP7_75t_R)

The committed frozen table was seen to fail ``make eco1-frozen`` with one
name too many.

Clean checkout
--------------

``make signoff THREADS=8`` ran on a clean clone of 3dfa83f with an empty
build folder, and ``make eco1-handoff`` after it on the same folder. The
chain rebuilt 1.0 from synthesis, signed it off with the release bars, ran
1.0's own checks and self-tests, applied the patch, built the ECO, signed
it off with the release bars and ran the ECO's own checks and equivalence.
``make signoff`` ended with exit status 0 after 97 minutes and ``make
eco1-handoff`` with exit status 0 after another 43. The summary lines:

.. code-block:: text

   SIGNOFF PASS bae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 427 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   equiv: layout: EQUIVALENT (exit 0) in 17 s
   equiv: layout: compare points 3413 of 3413, open 0, broken 0, one-sided 0
   eco1-handoff: the abstract of release 1.1 equals that of release 1.0

The final DEF and netlist of both layouts are byte for byte those of the
builds above (1.0's from run 13, the ECO's from 6c9fb51 on a copy of run
13's build); the merged GDS files differ only in their byte sums, and the
sign-off figures are equal: setup in functional mode +48.4 and +48.1 ps at
SS, hold +7.5 and +5.8 ps at FF, static drop 1.66% and 1.63%, power 148.3
and 147.6 mW for 1.0 and 1.1. Every own check of both layouts gave the
figures of the table above, and each of 1.0's seven self-tests failed on
its bad input, as it must. ``make eco1-handoff`` saw each read-back of
1.1's views fail on its damaged view:

.. code-block:: text

   CHECK model_port_error_SS_ps 6.2 10 PASS
   CHECK model_port_error_TT_ps 4.6 10 PASS
   CHECK model_port_error_FF_ps 3.3 10 PASS
   selftest: abstract failed on its faulty input, as it must
   selftest: timing model failed on its faulty input, as it must
   selftest: parasitics failed on its faulty input, as it must
   selftest: constraints failed on its faulty input, as it must
   selftest: model comparison failed on its faulty input, as it must

The two configurations were signed off one after the other. In this run
the memory in use on the machine rose to 20.5 GB during 1.0's sign-off and
22.3 GB during the ECO's, of 47 GB (free, sampled every 30 s), which leaves
too little for a second one beside it.

Not run or not checked
----------------------

The ECO's layout stage is not part of CI, which runs the ECO's function
checks only (``make eco1-function``); ``make signoff`` runs the rest. The
bench checks ERROR_ACCESS against the interface's windows, so where a read
may find either of two accesses it accepts both, and the merge rule is
checked only in the directed three-access case. Sign-off's rtl check leaves
the same 31 points of the address unit's multiplier to random cycles as in
1.0; the equivalence proof above covers them, since it compares every
output and macro pin.
