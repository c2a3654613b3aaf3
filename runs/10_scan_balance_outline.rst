Frozen outline, balanced chains and the clock trees behind them
================================================================

At RTL freeze the outline became the contract with chip integration, so the
floorplan no longer derives die and core from each netlist. The settings hold
the die (269.784 x 193.32 um) and core (267.624 x 191.16 um) as figures, and
``make check-floorplan`` fails on any other outline and reports the
utilization that the netlist gives in it (63.01% at the floorplan, 64.95%
after placement repair). The same RTL gives the same outline as before, so
the layouts below differ from run 09 only by the scan chains and the clock
trees.

Scan chains
-----------

Run 09's chains ran from 283 to 714 flip-flops, because each of the three
small domains had a chain of its own. The stitch now fills the chains of
clk_emu, clk_host and clk_ring with the clk_core flip-flops nearest their
last flip-flop, behind a lockup latch, and shares the rest of clk_core over
its 13 chains:

.. code-block:: text

   stitch: 10180 flops in 16 chains over 4 clocks, 24 lockup latches
   stitch: chain of 637 on clk_emu, then clk_core
   stitch: chain of 637 on clk_host, then clk_core
   stitch: chain of 637 on clk_ring, then clk_core
   check: pass  scan: longest chain 637 flops, 0.1% over the mean of 636.2 (limit 10%)

The hops from clk_host and clk_ring into clk_core carry shift data only.
Placement first timed them as crossings in functional mode (-85.7 ps into
``u_host.u_rsp_fifo.u_read_gray_sync.stage1_q[4]``), so the functional
constraints now take them out with a written reason, and placement reads
the constraints again once the chains exist. Placement then ended at
+71.3 ps.

The floorplan check was run on two bad inputs. A copy of the floorplan with
the die widened to 272 um failed on the outline (and on 264 pins no longer
on the east edge), and run 09's placement, whose chains are unbalanced,
failed on the balance:

.. code-block:: text

   check: FAIL  outline: die 0.000 0.000 272.000 193.320, frozen 0 0 269.784 193.32
   check: FAIL  scan: longest chain 714 flops, 12.2% over the mean of 636.2 (limit 10%)

Clock trees
-----------

The first layout with balanced chains (commit 01fa539, rebuilt exactly by
the first clean-checkout run) routed with no marker and met setup and hold,
but missed two clock figures of our own check at SS:

.. code-block:: text

   CHECK clock_skew_clk_core_SS_ps 64.5 60 FAIL
   note: clk_host at SS: ... earliest 264.8 ps at u_host.u_rsp_fifo.u_ram[0].u_macro/rclk,
         latest 350.0 ps at scan_lockup_14_17/CLK
   CHECK clock_skew_clk_host_SS_ps 85.2 60 FAIL

The latest clk_core registers were bank 4's write-data registers, which the
placer puts in the central band, up to 70 um west of the bank's clock gate.
The gated branch's second level reached its leaf buffers over 73 um of
minimum-width wire, with 110 ps edges at SS, and those leaves came 15 to
25 ps after the rest. The tree builder gives the wide rule only to the
upper half of its levels by default, and the branches behind clock gates
had none. With the wide rule on every level above the registers' own nets,
the latest register came 29 ps earlier (348.3 to 319.0 ps at SS).

The lockup latch of the clk_host chain opens on the falling edge, and the
root of clk_host had seven BUFx4 to balance it against clk_core. Each of
them delays the falling edge about 5 ps more than the rising one, so the
latch opened 44 ps after its rising edge. Pairs of inverters in place of
the buffers bring that to 12 ps. That latch's own leaf still arrives late,
and the two FIFO macros on clk_host, led by 40 ps like the others, arrive
early:

=========================  ==========  =============================
clk_core skew (SS/TT/FF)   commit      clk_host skew (SS/TT/FF)
=========================  ==========  =============================
64.5 / 52.2 / 49.0         01fa539     85.2 / 48.3 / 32.9
51.6 / 41.0 / 34.4         10edd21     83.8 / 61.4 / 47.1
=========================  ==========  =============================

Hold buffers fell from 3.99% to 2.73% of the cell area, and the clock round
needed 34 buffers beside the macros instead of 93. The macros' lead itself
is the subject of runs/11_tree_stage_aim.

The first clean-checkout ``make signoff`` ran the flow to GDS and then
stopped at sign-off, which refuses ``--release`` and ``--record`` in one
run. ``make signoff`` now runs the release bars by default, and
``SIGNOFF_MODE=--record`` renews the record in a run of its own.
