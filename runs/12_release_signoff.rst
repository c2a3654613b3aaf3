Clean-checkout sign-off of the frozen outline and balanced chains
=================================================================

``make signoff SIGNOFF_MODE=--record`` was run from a fresh clone of commit
6bcd8c5 with an empty build folder, on the copied lock, on 8 threads. It
built every stage to GDS, ran the whole sign-off with ``--record`` and then
the own checks. Commits after 6bcd8c5 change no input of a layout stage, so
the layout is the one that the landing commit builds. The verdict is not a
pass:

.. code-block:: text

   SIGNOFF FAIL bae (not signed off): 24 passed; failed: routing, drc, lvs, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail rules/Short/M6: 32 in .../routing/violations.txt: _003232_ and chain_out[481] at 100.316 46.480 um, ...
   fail shorts: 32 shorts: net14457 to net2028, _012384_ to net2581, ...
   fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm' at (151.67, 44.18) in bae, ...
   fail slew/func/SS: 1 pins over; worst _060007_/B 0.3241 ns (at most 0.32)

Lock, design, bench, coverage, mutants, gate-level simulation, equivalence,
the RTL check, structure, crossings, placement, macros, grid, parasitics,
corners, slack in both modes at SS, TT and FF, clocks, power, static drop,
sdc, constrained, exceptions and goals (the die-area goal of the frozen
outline included) passed. Every own check passed on the same layout. The
release bars were not run, since they allow nothing open, and the items
above stand in signoff/pending.

Attempts before it
------------------

Four clean-checkout runs came before this one, and each found a fault that
the layouts built in the working copy had not shown.

* 01fa539: sign-off refused ``--release`` and ``--record`` in one run.
  ``make signoff`` now takes one or the other.
* 5cb6d26: the inverter pairs at the clock roots had nets named like their
  cells, which made the netlist unreadable for seven checks and left 53
  nets without parasitics. The false path on the scan hops from clk_host
  and clk_ring counted as no bound on a crossing. Routing, DRC, LVS, slack,
  clocks and electrical passed on that layout.
* a8b6c8c: the hops bounded with ``-through`` the latch outputs; an early
  run found that sign-off's exception audit matched no path to them, and
  the run was stopped. The hop latches are now named after their launching
  clock and bounded from their clock pins, which an early run passed.
* 6bcd8c5: this run.

Routing
-------

Detailed routing ended with 93 markers, and the two ECO rounds left 51
(54 by sign-off's count). In the three layouts before it that used the same
clock trees, routing had closed with none. The markers lie on M5, M6 and V5,
most of them along x = 151.7 um, with a few at x = 101.3 um. Those are the
pin edges of the west macros of bank columns 2 and 1 (their east edges lie
at 151.555 and 101.1 um, mirrored so that the pins face the channel), so
the wiring that enters the macro pins from the 12 um channel is where
routing ran out of room. Over the macros M6 is the only horizontal signal
layer, and the clock trunks now take it at double width and spacing. Routing the nets at the markers again from
scratch, three times in the ECO, went from 51 to 45, 53 and 57 markers and
did not converge, so that step was taken out again (c24656d). No further
layout was run in this session.

Figures
-------

============================  =====================  =====================
figure                        run 09 (33c14fa)       run 12 (6bcd8c5)
============================  =====================  =====================
verdict                       SIGNOFF PASS           SIGNOFF FAIL (4 checks)
setup WNS func SS             +31.0 ps               +25.6 ps
hold WNS func SS / TT / FF    +20.1 / +9.3 / +1.8    +24.5 / +13.8 / +8.2
hold WNS shift SS / TT / FF   +25.4 / +15.3 / +8.3   +24.5 / +13.8 / +8.2
design-port input hold, FF    +1.8 ps                +12.6 ps
clk_core skew SS / TT / FF    53.4 / 44.1 / 39.2     53.1 / 40.1 / 36.5
clk_core insertion SS         338.4 ps               342.2 ps
clk_host skew SS              54.9 ps                53.8 ps
hold buffers                  3.03%                  3.31%
longest scan chain            714 (12.2% over mean)  637 (0.1% over mean)
static drop VDD / VSS         1.69% / 1.51%          1.58% / 1.30%
power at TT                   151.7 mW               152.0 mW
placed cells                  65,629                 66,037
router markers, final         0                      54
============================  =====================  =====================

The two margins that run 09 left thinnest both grew: hold on the design
port's inputs at FF is +12.6 ps (emu_req_wdata[10] into u_emu.request_q),
and clk_core skew at SS leaves 6.9 ps of its 60 ps.
