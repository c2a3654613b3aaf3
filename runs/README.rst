Runs
====

Each row is a run of the flow at full size that decided something, with its
record beside this file. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and the specification's uncertainty, on wires estimated from the
placement unless the stage says otherwise. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
   * - 01_placement_repair, no setup repair
     - placement
     - -1049.4 ps
     - -18,173 ps
     - not repaired
     - not routed
     - not routed
     - 32,148
   * - 01_placement_repair, scan_out gated
     - placement
     - +46.8 ps
     - 0
     - not repaired
     - not routed
     - not routed
     - 32,148
   * - 02_clock_tree_hold, first tree
     - clock tree
     - -335.8 ps
     - -29,449 ps
     - -356.8 ps
     - not routed
     - not routed
     - not read
   * - 02_clock_tree_hold, as committed
     - clock tree
     - -2.2 ps
     - -2.2 ps
     - +5.3 ps
     - not routed
     - not routed
     - 32,089
   * - 03_floorplan_check_fault
     - floorplan (damaged copy)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - 04_routing_congestion
     - global routing (failed)
     - +52.5 ps at placement
     - 0
     - +5.7 ps after the tree
     - 39% of the die over 115%, 50,960 edges short
     - not routed
     - 32,048
   * - flow as it stands (RTL of 49,560 cells), clock tree
     - clock tree
     - +22.3 ps
     - 0
     - +4.7 ps (900 hold cells)
     - not routed
     - not routed
     - 33,258
   * - 05_read_chains, read chains and bank write-data registers
     - detailed routing
     - +17.0 ps (extracted)
     - 0
     - +2.1 ps
     - 0 gcell edges short
     - 22
     - not read
   * - 06_macro_gap_channels, gap 1.08 um
     - global routing (failed)
     - not reached
     - not reached
     - not reached
     - 4 gcell edges short
     - not routed
     - not read
   * - 06_macro_gap_channels, gap 0.54 um
     - detailed routing
     - +1.7 ps (extracted)
     - 0
     - +4.6 ps
     - 25 gcell edges short
     - 4,094
     - not read
   * - 06_macro_gap_channels, 12 um channels
     - detailed routing
     - +19.9 ps (extracted)
     - 0
     - +7.7 ps
     - closes
     - 0
     - 33,467
   * - 07_first_signoff, sign-off of run 06
     - sign-off
     - +31.9 ps func SS
     - 0
     - +8.2 ps func FF, -140.0 ps shift SS
     - closes
     - 0 (deck: 0)
     - 33,093 (cells 8,983 without fill and taps)
   * - 07_first_signoff, no macro lead
     - detailed routing
     - +36.8 ps (extracted)
     - 0
     - +8.7 ps
     - closes
     - 11,569
     - not read
   * - 07_first_signoff, shift ECO on run 06
     - ECO
     - func not timed
     - 0
     - +7.7 ps shift
     - closes
     - 0
     - not read
   * - 08_eco_signoff, sign-off after the shift ECO
     - sign-off
     - +25.3 ps func SS
     - 0
     - +8.2 ps func FF, shift met
     - closes
     - 0 (deck: 0)
     - 33,229 (cells 9,119 without fill and taps)
   * - 08_eco_signoff, ECO with a 40% slew margin
     - ECO
     - not timed
     - 0
     - +7.7 ps shift
     - closes
     - 37
     - not read
   * - 09_grid_clock_rounds, sign-off of 806d115 (denser top mesh, ECO slew steps)
     - sign-off
     - -38.0 ps func SS (scan_in[7])
     - -156 ps
     - +2.7 ps func FF
     - closes
     - 0 (deck: 0)
     - 33,282 (cells 9,171 without fill and taps)
   * - 09_grid_clock_rounds, sign-off of fa8e003 (scan_in port budget)
     - sign-off
     - -26.1 ps func SS (u_ring.core_index_q)
     - -75 ps
     - +3.5 ps func FF
     - closes
     - 0 (deck: 0)
     - 33,280 (cells 9,170 without fill and taps)
   * - 09_grid_clock_rounds, 20 ps macro lead
     - detailed routing (stopped)
     - not timed
     - not timed
     - not timed
     - closes
     - 10,491 in the sixth iteration
     - not read
   * - 09_grid_clock_rounds, sign-off of 33c14fa (balanced trees, clock round)
     - sign-off, SIGNOFF PASS
     - +31.0 ps func SS
     - 0
     - +1.8 ps func FF, shift +8.3 ps FF
     - closes
     - 0 (deck: 0)
     - 33,240 (cells 9,130 without fill and taps)
   * - 10_scan_balance_outline, 01fa539 (balanced chains)
     - ECO rounds, own checks on sign-off's extraction
     - +51.5 ps extracted, before the rounds
     - 0
     - +7.8 ps after the rounds
     - closes
     - 0
     - not read
   * - 10_scan_balance_outline, 10edd21 (inverter pairs, wide rule)
     - ECO rounds, own checks on sign-off's extraction
     - +60.7 ps extracted, before the rounds
     - 0
     - +8.4 ps after the rounds
     - closes
     - 0
     - not read
   * - 11_tree_stage_aim (macros aimed in the tree stage)
     - ECO rounds, own checks on sign-off's extraction
     - -3.8 ps extracted, +33.7 ps after the repair round
     - 0 after the repair round
     - +8.2 ps after the rounds
     - closes
     - 0
     - not read
   * - 11_tree_stage_aim, with the wide rule and inverter pairs
     - detailed routing (stopped)
     - not timed
     - not timed
     - not timed
     - closes
     - 21,566 in the sixth iteration
     - not read
   * - 12_release_signoff, clean checkout of 6bcd8c5
     - sign-off, SIGNOFF FAIL (routing, drc, lvs, electrical)
     - +25.6 ps func SS
     - 0
     - +8.2 ps func and shift FF
     - closes
     - 93 after routing, 54 final (deck: 7)
     - 33,361 (cells 9,251 without fill and taps)
   * - 13_scan_order, chains in column bands with the band order still lost
     - global routing (stopped)
     - -366.8 ps at global routing
     - -98,569 ps
     - -74.1 ps
     - 44% of the die over what detailed routing can meet, 118,089 edges short
     - not routed
     - not read
   * - 13_scan_order, clean checkout of c315775 (band order kept, 5 um column bands)
     - sign-off, SIGNOFF FAIL (slack; routing, drc, lvs, electrical only on their open rows)
     - -36.4 ps func SS (scan_in[14])
     - -48.5 ps
     - +7.5 ps func and shift FF
     - free tracks on every gcell edge
     - 0 after routing, 0 final (deck: 0)
     - 33,152 (cells 9,042 without fill and taps)
   * - 13_scan_order, clean checkout of 9be22a5 (scan-input hold cells trimmed), record and release runs
     - sign-off, SIGNOFF PASS
     - +48.4 ps func SS
     - 0
     - +7.5 ps func and shift FF
     - free tracks on every gcell edge
     - 0 after routing, 0 final (deck: 0)
     - 33,152 (cells 9,042 without fill and taps)
   * - 14_eco1, ECO with the new flip-flops on existing leaf nets
     - ECO rounds
     - -725.0 ps func SS (round's own timing)
     - -34,645 ps
     - -80.4 ps
     - not read
     - 0
     - not read
   * - 14_eco1, own leaf buffers, shift round's slew repair
     - ECO rounds
     - -4.8 ps func SS (round's own timing, scan_in[14])
     - -4.8 ps
     - +7.7 ps
     - not read
     - 0
     - not read
   * - 14_eco1, fanout buffers and slew margin, names unescaped
     - sign-off, stopped after parasitics FAIL and power, ir ERROR
     - slack check passed, figure not read
     - 0
     - slack check passed, figure not read
     - not read
     - 0
     - 33,255 (cells 9,145 without fill and taps)
   * - 14_eco1, names escaped, copies of the nearest leaf buffer (recorded, own clock check FAIL at 61.3 ps)
     - sign-off, SIGNOFF PASS; own checks, clk_core skew FAIL
     - +46.9 ps func SS
     - 0
     - +5.8 ps func and shift FF
     - not read
     - 0 after routing, 0 final (deck: 0)
     - 33,255 (cells 9,145 without fill and taps)
   * - 14_eco1, six other placements of the new leaf buffers (table in the record)
     - ECO rounds, own clock check at SS
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
   * - 14_eco1, leaf buffers one size up, chains balanced, record and release runs
     - sign-off, SIGNOFF PASS; every own check passes
     - +48.1 ps func SS
     - 0
     - +5.8 ps func and shift FF
     - not read
     - 0 after routing, 0 final (deck: 0)
     - 33,256 (cells 9,146 without fill and taps)
   * - 14_eco1, ``make signoff`` from a clean checkout of 3dfa83f, both configurations with the release bars
     - sign-off, SIGNOFF PASS for bae and bae_eco1; every own check and self-test passes
     - +48.4 ps (1.0) and +48.1 ps (1.1) func SS
     - 0
     - +7.5 ps (1.0) and +5.8 ps (1.1) func and shift FF
     - not read
     - 0 after routing, 0 final (deck: 0), both layouts
     - 33,256 for 1.1 (cells 9,146 without fill and taps)
   * - 15_grade, placement at 833 ps
     - placement
     - +48.8 ps
     - 0
     - not repaired
     - not routed
     - not routed
     - 33,292
   * - 15_grade, first layout
     - sign-off, stopped after crossings failed (a synchronizer's first stage into a lockup latch)
     - +33.8 ps func SS
     - 0
     - +28.2 ps func SS, other corners not read
     - not read
     - not read
     - not read
   * - 15_grade, second layout, every bound at 833 ps, stitch mended
     - sign-off, SIGNOFF FAIL on one gate-level run (a fault of the testbench's model, then listed in signoff/pending); every own check passes
     - +27.1 ps func SS
     - 0
     - +5.5 ps shift FF, +7.3 ps func FF
     - not read
     - 0 after routing, 0 final (deck: 0)
     - 33,326 (cells 9,215 without fill and taps)
   * - 15_grade, third layout, bounds not tied to the period at 909 ps
     - clock ECO round
     - -54.6 ps func SS (-35.4 ps after routing)
     - -59.3 ps
     - +8.5 ps
     - not read
     - 49 after routing, 30 after the clock round
     - not read
   * - 15_grade, fourth layout, setup repair in the clock round, record run
     - sign-off, SIGNOFF OPEN (28 passed, the listed gate-level run open); every own check passes
     - +41.3 ps func SS
     - 0
     - +8.4 ps func and shift FF
     - not read
     - 49 after routing, 0 final (deck: 0)
     - 33,534 (cells 9,424 without fill and taps)
   * - 15_grade, ``make signoff`` from a clean checkout, three configurations with the release bars
     - sign-off, SIGNOFF PASS for bae and bae_eco1, SIGNOFF FAIL for bae_1200 on the listed gate-level run only; every own check passes on all three
     - +48.4 ps (1.0), +48.1 ps (1.1) and +41.3 ps (1.2) func SS
     - 0
     - +7.5 ps (1.0), +5.8 ps (1.1) and +8.4 ps (1.2) at FF
     - not read
     - 0 final (deck: 0), all three layouts
     - 33,534 for 1.2 (cells 9,424 without fill and taps)
   * - 16_bench_model, ``make signoff`` from a clean checkout with the mended testbench, three configurations with the release bars
     - sign-off, SIGNOFF PASS for bae, bae_eco1 and bae_1200; every own check passes on all three
     - +48.4 ps (1.0), +48.1 ps (1.1) and +41.3 ps (1.2) func SS
     - 0
     - +7.5 ps (1.0), +5.8 ps (1.1) and +8.4 ps (1.2) at FF
     - not read
     - 0 final (deck: 0), all three layouts
     - 33,534 for 1.2 (cells 9,424 without fill and taps)
   * - 18_derivative, first layout of two slices (descriptor 24 um in, FIFO columns 6 um apart)
     - detailed routing and ECO rounds, no sign-off
     - +100.7 ps func SS (extracted)
     - 0
     - +8.5 ps
     - 17 short gcell edges after repair, 7 at the descriptor
     - 0 after routing
     - 18,648 (cells 5,773.6 with scan, before the tree)
   * - 18_derivative, second layout (D1 and D2), first sign-off
     - sign-off, SIGNOFF FAIL on coverage, gate-level simulation, power and drop, all from the workload's "no room for memory 12" at two slices (a testbench fault)
     - +113.3 ps func SS
     - 0
     - +5.0 ps shift TT
     - 47 short gcell edges after repair, one track each
     - 0 after routing, 0 final (deck: 0)
     - 19,367 (cells 6,492.5)
   * - 18_derivative, second layout, bench made general, record run
     - sign-off, SIGNOFF PASS (28 passed) with --record; every own check passes
     - +113.3 ps func SS
     - 0
     - +5.0 ps shift TT, +8.5 ps func FF
     - as above
     - 0 final (deck: 0)
     - 19,367 (cells 6,492.5)
   * - 17_control_mutants and 18_derivative, ``make signoff`` from a clean checkout, four configurations with the release bars
     - sign-off, SIGNOFF PASS for bae, bae_eco1, bae_1200 and bae_s2; every own check passes on all four
     - +48.4 ps (1.0), +48.1 ps (1.1), +41.3 ps (1.2) and +113.3 ps (1.3) func SS
     - 0
     - +7.5 ps (1.0), +5.8 ps (1.1), +8.4 ps (1.2) at FF, +5.0 ps (1.3) shift TT
     - not read
     - 0 final (deck: 0), all four layouts
     - 19,367 for 1.3 (cells 6,492.5)
   * - 19_backdoor_write_rate, the four releases laid out again with the early write-back, first ECO of 1.1
     - sign-off of 1.1, SIGNOFF PASS with --record, but the own clock check fails: clk_ring skew 64.1 ps at SS
     - +30.6 ps (1.1) func SS
     - 0
     - +6.6 ps (1.1) at FF
     - not read
     - 0 final (deck: 0)
     - not read
   * - 19_backdoor_write_rate, record runs (1.1 with its clk_ring leaves two sizes up)
     - sign-off, SIGNOFF PASS for bae, bae_eco1, bae_1200 and bae_s2 with --record, and for bae and bae_s2 with the release bars; every own check of make checks passes on all four
     - +31.7 ps (1.0), +30.9 ps (1.1), +42.8 ps (1.2) and +119.0 ps (1.3) func SS
     - 0
     - +7.9 ps (1.0), +6.6 ps (1.1), +8.2 ps (1.2) and +8.2 ps (1.3) at FF
     - not read
     - 0 final (deck: 0), all four layouts
     - 19,461.0 for 1.3 (cells 6,586.6)
