Macro clock arrivals aimed in the tree stage
============================================

Since run 07 the tree leads the macro clock pins by 40 ps, so that most
macro inputs meet their 50 ps hold without a delay cell. On routed wires the
lead came out at 50 to 90 ps against the latest register, and a clock round
after routing puts delay buffers beside each macro clock pin that arrives
more than 53 ps ahead (71 buffers in run 09, 93 on the first layout of
run 10). We tried once to do without that round: the tree is built with no
lead, and the tree stage itself delays each macro clock pin with BUFx12f
cells beside it until it lies within 30 ps of the latest clk_core register
on the placement's wires. The 30 ps leave room for the later arrivals that
routing gave the registers in run 09. After routing, a functional round
repaired timing only.

Both layouts start from the same placement (commit 01fa539, with the
balanced chains) and differ from the tree stage on. The attempt ran on six
threads, the reference on eight. Figures are our own checks on sign-off's
extraction of each layout.

.. list-table::
   :header-rows: 1

   * - figure
     - lead 40 ps and clock round
     - aimed in the tree stage
   * - buffers beside the macros
     - 93 (clock round)
     - 36 (tree stage)
   * - hold cells after the tree
     - 716
     - 2,723
   * - router markers, first and sixth pass
     - 18,761 and 124
     - 113,575 and 5,544
   * - setup WNS on extracted wires before the ECO rounds
     - +51.5 ps
     - -3.8 ps (+33.7 ps after the repair round)
   * - hold buffers, share of cell area
     - 3.99%
     - 3.83%
   * - clk_core skew, SS / TT / FF
     - 64.5 / 52.2 / 49.0 ps
     - 54.5 / 38.4 / 32.9 ps
   * - clk_core insertion, SS / TT / FF
     - 348.3 / 261.3 / 213.1 ps
     - 320.0 / 232.7 / 186.4 ps
   * - clk_host skew, SS / TT / FF
     - 85.2 / 48.3 / 32.9 ps
     - 59.0 / 31.8 / 20.7 ps
   * - clock power at TT, full load / idle
     - 6.934 / 0.821 mW
     - 6.406 / 0.750 mW

The aim gave the better clock figures, and 8% less clock power, since its
trees are about 28 ps shorter. The macros now came after the mean
register (-31.8 to -2.0 ps of lead at the tree stage), so their inputs took
four times the hold cells after the tree, and the bank channels crowded:
the router began with six times the markers and reported twice as many
passes before it reached none, and setup was 55 ps worse before repair. The skew that the
lead cost was mostly the tree's own, which the wide rule on every level
fixed (runs/10). With that rule the lead and the clock round give 51.6,
41.0 and 34.4 ps of clk_core skew, 2.73% of hold buffers and 6.736 /
0.838 mW of clock power (commit 10edd21), so we keep the lead and the round.
Clock power is the Clock group of check-power's report at TT, in the
workload's full-load and idle windows.

We also started the aim with the wide rule and the inverter pairs of
run 10 (commit 0f281f8 on a branch of its own). The tree stage added 3,020
hold cells, and detailed routing began at 152,765 markers and still had
21,566 after six passes, when we stopped it to free the cores for the
clean-checkout run.
