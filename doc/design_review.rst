Busia-BAE design review
=======================

The plan was reviewed against the requirements before design work started,
and a second review settled four cases in the reset and phase logic (S1 to
S4). S5 was found later by the testbench. The ERROR_ACCESS register of
release 1.1, which adds a crossing, was reviewed on its own plan before its
patch was written (E1 to E6). Before the 1,200 MHz speed grade of release
1.2 was built, the budgets of the plan were recomputed at 833 and 1,666 ps
on the routed layout of release 1.1 (G1 to G3). M1 is redundant logic that a
sign-off mutant showed and a proof confirmed. The two-slice derivative of
release 1.3 was reviewed on its plan section alone before its floorplan was
fixed (D1 to D12), and the first layout of the plan as reviewed was kept
beside the second, which took the fixes, so that each row can point to a
figure. The early backdoor write-back of run 19 was reviewed on its first
RTL draft before any layout was signed off (B1 to B3). Each row gives the
failing case
that was shown, its severity, what changed, and the run or check that
covers it.

The last column names testbench runs by their plusarg (``+test=ordering``),
the project's own checks and the protocol models by their make target
(``make check-reset``, ``make model``), and sign-off items by what sign-off
reports. The design port's assertion that ``ingress_q`` and ``egress_q``
change only on mid-cycle edges sits in the RTL of ``bae_emu_port`` and runs
in every testbench run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every register has a synchronous reset, but the clock gates are
       enabled by logic that is itself in reset and stay closed.
       emu_rsp_valid and the row history tags keep their power-up or scan
       values after reset.
     - serious
     - Each domain's reset forces every clock gate of that domain open. The
       minimum reset lengths include the gate opening.
     - ``make check-reset``, +test=reset_all (no traffic after power-up,
       and once more from a random start state)
   * - R2
     - After an idle cycle the gate of the clk_emu request register is
       closed. Nothing in the tile sees emu_req_valid before the accepting
       edge, so every request after a gap is lost.
     - serious
     - The request data register's gate is enabled straight from
       emu_req_valid. Valid bits are not gated, and every gate stays open
       one edge after its last use.
     - +test=ordering (single requests after idle gaps of 1 to 5 cycles)
   * - R3
     - The multicycle hold exception was written from clock to clock, so it
       also relaxed the hold check on the clk_emu toggle bit. A hold miss
       there at FF flips the detected phase and tears the 160-bit request.
     - serious
     - The exception names only request_q to ingress_q and egress_q to
       response_q. The toggle bit and every other path between the two
       clocks keep ordinary timing.
     - sign-off hold slack at SS, TT and FF, the design port assertion in
       every testbench run
   * - R4
     - A core reset in the middle of a host write burst empties the FIFOs.
       The host sees only back-pressure and sends its next data beat, which
       is decoded as a command, and the cut-off command never gets a status
       beat.
     - serious
     - A core or host reset clears the burst engine and both FIFOs. The tile
       then sends a status beat with the reset code and holds
       host_req_ready low until the host has taken it.
     - +test=reset_core (in a host write burst), +test=reset_host (in write
       and read bursts), backdoor model (``make model``)
   * - R5
     - A backdoor write that reads at edge 6 learns of the design read for
       edge 7 only at edge 6. Both write bank 3 back at edge 10 and one
       update is lost.
     - serious
     - The scheduler reads the design access's stage-5 register, two edges
       ahead of its bank read, and decides admission in the cycle before
       the backdoor's read edge from registers only.
     - row pipeline model (``make model``), +test=ordering (design and
       backdoor writes in shared rows)
   * - R6
     - In a backdoor write burst to one row, word j+2 wants to read the row
       at the edge where word j writes it back, and the write-back of word
       j+1 blocks it again. The backdoor gets at most half of its slots.
     - serious
     - The history holds four entries. An access whose row is being written
       back at its read edge takes the row from the history and does not
       read the bank.
     - row pipeline model (burst run), +test=workload (backdoor accesses
       per 1,000 slots on write bursts)
   * - R7
     - One read word register served both ports and was also the design
       egress register. A backdoor read loaded it at edge 12, where clk_emu
       samples a design word, and the multicycle exception hid the race.
     - serious
     - The design egress register is loaded only by design reads. Backdoor
       words go through their own register to the response FIFO.
     - the design port assertion with backdoor reads in flight
       (+test=ordering, design reads under backdoor read bursts, and
       +test=workload), sign-off hold slack at SS, TT and FF
   * - R8
     - The floorplan was sized for 12,000 um2 of cells, but the units add
       up to about 45,000 cells, about 7,400 um2 with scan. At 63% that core
       is 265 x 189 um, smaller than the arrangement as drawn.
     - serious
     - The outline follows synthesis at 63%, and the arrangement is kept.
       As built the core is 267.62 x 191.16 um with 7,749.9 um2 of cells.
       Routing found the limit over the bank rows on M6, not in the band,
       so the bank channels were widened from 10 to 12 um and the gaps
       between banks from 4 to 5 um, and the two macros of a bank column
       stand 0.54 um apart (run 06_macro_gap_channels).
     - ``make check-floorplan`` (utilization, aspect, macro orientation, pin
       sides), the gate on the routed layout in ``make test`` (no router
       marker, no negative slack, no unrouted net)
   * - R9
     - Clocking the macros 40 ps early spends two thirds of the 60 ps skew
       budget and buys only about 19 ps of hold at FF, where the macros'
       50 ps hold binds.
     - serious
     - The early macro clock was dropped from the plan, and macros and
       their registers hang on one register tree. Built that way, the tree
       left the macro clocks between 19 ps late and 50 ps early depending
       on the corner, so the flow asks the tree for a 40 ps lead after all.
       It builds 8 to 25 ps on the clk_core macros (run
       02_clock_tree_hold). On routed wires the lead grew and spread, and
       clk_core missed the 60 ps with the macros counted, so a functional
       ECO round now delays each macro clock pin to within 53 ps of the
       latest register and repairs hold on the macro inputs: 53.4 ps at SS
       (run 09_grid_clock_rounds).
     - ``make check-hold``, ``make check-clock`` (macro clock pins counted)
   * - R10
     - The cell ceiling in the limits is twice the planned size, above what
       sign-off fits in one level on this machine. The limits set no goal
       for skew or insertion delay and may leave hold at TT unchecked.
     - serious
     - None. The ceiling only guards against wrong synthesis settings, and
       each synthesis reports its count by unit. The design came to 49,737
       cells at SLICES = 4, below the 80,000 planned, and nothing is added
       to reach a size. Skew and insertion delay are measured per domain by
       the project's own check, because the command's figures count one set
       of registers. Sign-off times every mode at SS, TT and FF.
     - the unit report of each synthesis, ``make check-clock``, sign-off
       hold slack at TT
   * - R11
     - With one word per 128-bit beat at 400 MHz the backdoor fills only
       0.73 of its slots, and single-word commands half of that.
     - minor
     - A data beat carries floor(128 / W) words.
     - +test=workload (backdoor accesses per 1,000 slots at W = 8, 32 and
       128)
   * - R12
     - After a reset of the emulation side alone, a request taken in the
       first cycle meets a core that has not found the phase yet.
     - minor
     - The core keeps a phase bit that toggles every cycle and is corrected
       from the toggle bit. emu_req_ready rises only once the phase is
       known.
     - +test=reset_emu (rst_emu_n alone in mid-traffic, a request taken in
       the first cycle after it)
   * - R13
     - The ring had no back-pressure, so flits were lost during a ring
       reset, and a descriptor write taken just before a core reset was
       lost without a trace.
     - minor
     - Valid/ready on every ring hop. A descriptor access cut short by a
       core reset sets error bit 4.
     - +test=reset_ring (rst_ring_n during a descriptor access and in
       transit traffic), +test=reset_core (during a descriptor access with
       ring traffic passing)
   * - R14
     - A descriptor with depth 1,025 at W = 128 and fold 2 puts word 1,024
       on bank row 256, which wraps to row 0 and overwrites word 0.
     - minor
     - A descriptor whose rows would pass bank row 255 is refused when it
       is written, and error bit 3 is set.
     - +test=errors (depth 1,025 at W = 128 and fold 2, and the last bank
       row)
   * - S1
     - The reset synchronizers' outputs fell as soon as the pin did. They
       drive synchronous resets and clock-gate enables, so a fall just
       before an edge could break setup or hold on thousands of registers
       and change a gate's enable while its latch was open.
     - serious
     - Two asynchronously asserted stages are followed by two plain stages,
       so a reset reaches logic only at a clock edge. Gate overrides and
       synchronous resets are driven only from that output.
     - +test=reset_core (rst_core_n during design writes, and its start
       swept over a design access and a backdoor data beat), ``make
       check-reset``
   * - S2
     - The reset status beat looked like any other response beat. A host
       waiting for read data took it as data and could not tell that its
       command had been dropped.
     - serious
     - host_rsp_reset is high with the reset status beat and never with
       any other beat.
     - +test=reset_core (rst_core_n after the host has taken 3 of 8 read
       data beats), sign-off mutants
   * - S3
     - A write data beat that the host held offered through a core reset
       was the first beat taken afterwards, and the burst engine decoded it
       as a command.
     - serious
     - Command beats are marked by host_req_command. After the reset beat
       has been taken, request beats are discarded until one arrives with
       host_req_command high.
     - +test=reset_core (a held write data beat that looks like a command),
       backdoor model (``make model``)
   * - S4
     - A reset of the emulation side disturbed the clk_emu toggle bit, and
       the core corrected its slot phase by one edge while a backdoor write
       was between its read and its write-back. The write-back then fell on
       a D edge beside a design read of the same bank.
     - serious
     - The toggle bit is reset only with the core and keeps running through
       rst_emu_n. After a core reset no backdoor or descriptor access
       starts until the phase is known.
     - +test=reset_all (rst_core_n released while rst_emu_n is low, with a
       host burst across the rst_emu_n release), row pipeline model (phase
       run)
   * - S5
     - A ring reset of the tile while the previous node was inside a
       two-flit packet left that packet's data flit on offer through the
       reset. The node took it after the release as the start of a packet
       and paired it with the next header.
     - serious
     - Every ring hop carries a header flag (ring_in_header,
       ring_out_header). A header always starts a packet, a data flit with
       no packet open is dropped, and a header where a data flit was due
       ends the open packet.
     - +test=reset_ring (resets between a request's header and its data
       flit, packets cut short by a reset of the previous node), the ring
       unit testbench ``tests/unit/ring_node_tb.sv``
   * - E1
     - An out-of-range design access taken soon after rst_core_n rises sends
       its event while the ring side still masks events of the core reset.
       The ring side's record followed the masked toggle, so the echo came
       back and the access was never recorded.
     - serious
     - While the mask is asserted the ring side's record of the toggles is
       held at their reset value, so a toggle that the core makes after its
       reset is seen once the mask lifts.
     - +test=reset_core and +test=reset_core +seed=2 (an out-of-range
       access in the first cycle after the reset, which must be recorded)
   * - E2
     - With the core reset applied at a clock edge, a toggle left at 1 by
       an earlier event returns to 0 before the mask is seen, and the ring
       side records the stale memory number and index.
     - serious (for a reset applied at an edge)
     - As E1: the record is held at the toggles' reset value under the
       mask, so the return to 0 is never an event.
     - +test=reset_core (resets falling 2, 10 and 20 ns after an access,
       with the recorded access held to those taken)
   * - E3
     - With the echo taken from the synchronizer's output, the core side
       sees the echo before the ring side has loaded the pair, takes the
       next event and changes the pair, so a later access is recorded as
       the first.
     - serious
     - The echo is synchronized from the ring side's record, which changes
       at the edge at which ERROR_ACCESS loads. The pair is held from the
       toggle until that echo.
     - +test=errors (two and three accesses 9 to 11 ns apart, the first
       recorded exactly), sign-off crossings (qualified entry)
   * - E4
     - A pulse that arrives at the edge at which the pending event leaves
       could carry the pending pair a second time.
     - minor
     - None needed: as in release 1.0 such a pulse is merged into the
       leaving event, and the pending pair is loaded only when a pulse
       finds nothing pending.
     - +test=errors (three accesses with the clearing write swept across
       the second one's arrival: the third is never recorded)
   * - E5
     - The first text of the change gave its windows in internal times
       ("while the core is in reset") and said that later events merge
       into the first, so a testbench could not be written from it.
     - minor
     - The interface gives every window from the pins, states the merge
       rule and derives the 100 ns bound.
     - the testbench's model of ERROR_ACCESS, in every run
   * - E6
     - If a clearing write and an event meet at one edge, a register with
       a valid bit of its own could read valid while ERROR bit 0 is clear.
     - minor
     - ERROR_ACCESS stores only the memory number and index, and its bit 31
       is read from ERROR bit 0, which keeps its set-wins priority.
     - every read of ERROR and ERROR_ACCESS in every run
   * - G1
     - The functional bound of one clk_core period on scan_in[13] to
       scan_in[15] also spends the clock latency of the input delay's
       reference register (320.9 ps at SS). At 833 ps that leaves 156.1 ps
       for a path of 153.6 ps with the hold cell that shift hold needs
       (+2.5 ps on 1.1's layout), and the window between the two checks is
       about 26 ps, less than one hold cell.
     - serious for sign-off, none for the function
     - In the grade these inputs and the scan hops keep 1.1's bound of
       909 ps, which is not tied to the period. They reach only scan data
       pins that are not selected in functional mode, and shift mode times
       them with the scan clock. The first two layouts of the grade, built
       with the bound at 833 ps, met it by +33.8 and +27.1 ps.
     - sign-off setup in functional mode and hold in shift mode, on the
       grade's layout (runs/15_grade.rst: scan_in[13] to scan_in[15] at
       +60.7 ps or more, shift hold +8.4 ps at worst)
   * - G2
     - The backdoor's i x W product in the address unit
       (backdoor_s2_descriptor_q to backdoor_s3_position_q), the function's
       worst path in release 1.1 at +71.0 ps, is -3.0 ps on 1.1's layout
       at 833 ps. Eight endpoints of the two i x W stages are under +25 ps.
     - minor
     - None in the RTL. The grade is synthesized and repaired against its
       own constraints, with SLVT at 5% of the 32% allowed.
     - ``make grade-paths`` and sign-off setup at SS (runs/15_grade.rst:
       the i x W stages at +41.3 ps or more)
   * - G3
     - The bank clock gates' enables (from u_row_engine.window_valid_q and
       u_emu.mid_cycle_q) lose the insertion delay from the period: +64.1 ps
       on 1.1's tree at 833 ps, and about -9 ps if clk_core were at the
       380 ps of insertion that the specification allows.
     - minor
     - None in the RTL. The grade keeps the clock structure of 1.1, whose
       insertion is near 320 ps, and the clock check reports it.
     - sign-off's gating setup at SS on ``u_bank[*].u_gate`` and
       ``make grade-checks`` (runs/15_grade.rst: +91.6 ps at 335 ps of
       insertion)
   * - M1
     - The status load of ``u_host.push_data_q`` (``bae_host_port``, the
       branch ``state_q == STATE_STATUS && !push_valid_q``) need not test
       the state. push_data_q reaches only the write data of the response
       FIFO, which takes it only while push_valid_q is high, and
       push_valid_q rises at the very edge that loads the register. Loading
       the status word in every idle cycle gives the same outputs, so
       sign-off's mutant 95, which does that, cannot be caught by any test.
     - none for the function
     - None. The condition only saves the register's toggling while idle,
       so it was kept at the RTL change of run 19 and mutant 95 stays
       listed as proved.
     - ``tests/unit/push_data_proof.sby`` (SymbiYosys, k-induction: equal
       data whenever push_valid_q is high, from reset; its task whole,
       which claims the whole register, fails)
   * - D1
     - The descriptor macro, 24 um in from the core's west edge, stood in
       front of the mouth of the channels of banks 0 and 7 (20.5 to
       32.5 um), leaving about 1.5 um of it open. Some 270 signals of each
       bank had to turn into the 10 um above and below the macro, with the
       design port's traffic to the east, about 460 signals on some 450
       tracks.
     - serious
     - The descriptor moved to 33.5 um, under bank 0's east macro, so that
       the channel mouths open into the band west of it.
     - global routing of the two layouts of run 18: 7 of the 17 short
       gcell edges lay at the descriptor's east edge with the macro at
       24 um, none there at 33.5 um. ``make s2-floorplan`` holds the
       macros' places.
   * - D2
     - The response FIFOs, one 6 um channel west of the request FIFOs,
       covered the mouth of the channels of banks 3 and 4 (171.8 to
       183.8 um), and the 6 um channel between the columns was closed on
       M1 to M4 on all four sides.
     - minor
     - The response FIFOs stand 26 um west of the request FIFOs, under
       bank 3's west macro, and the channel mouths open into the space
       between the columns, where the burst engine sits.
     - run 18: hold cells after the tree fell from 2,065 to 1,730 with D1
       and D2, and detailed routing left no marker in either layout
   * - D3
     - The 5 um gaps between banks and the 3.8 and 4.3 um strips beside
       the bank rows take cells that can only route upwards.
     - minor
     - None. The 1 um halo round every macro keeps cells off its edges,
       and the gaps serve as routing space for the channels.
     - ``make s2-floorplan`` (no cell inside a halo) and the router (no
       marker, run 18)
   * - D4
     - 293 design-side pins on M4 and 264 backdoor pins on M6 along the
       band's 62 um stretch of their edges, about 3.5 and 2.7 tracks a pin.
     - none
     - None. The pins stay in the band, since the bank rows block M1 to M4
       at the rest of the edge.
     - sign-off's pin and routing checks and the router (no marker, run 18)
   * - D5
     - The ring pins spread over 80% of the south edge while the ring node
       sits in the band's south-west, so ring wires run up to 165 um.
     - minor
     - None. The ring runs at 10 ns with a 4 ns budget each way.
     - sign-off's port-budget timing of ``ring_*`` (run 18)
   * - D6
     - The forwarding loop at a 256-bit window: a stand-in of merged row
       register, tag compare, select, merge and merged row register met
       909 ps at SS with about 300 ps to spare, but unlimited fanout gave
       buffer chains of 14 to 17 stages on the hit nets.
     - minor
     - None in the RTL. Repair buffers the select nets by the Liberty
       limits, as in 1.0.
     - sign-off setup at SS (run 18: +113.3 ps at worst)
   * - D7
     - Skew within 60 ps with the macros' clock pins counted, while the
       tree leads the macros by 40 ps and the sinks lie 21 to 190 um from
       clk_core's pin.
     - serious
     - None beyond 1.0's structure: the clock round aims every macro pin
       within 53 ps of the latest register, as in 1.0.
     - ``make s2-checks``, clock skew at SS, TT and FF (run 18: clk_core
       59.3 ps at SS, the thinnest margin)
   * - D8
     - Hold at FF across the clk_emu to clk_core crossing, with a short
       clk_emu tree in the west of a smaller die against a long clk_core
       tree.
     - serious
     - None new. The tree step balances all four roots with inverter pairs
       to within 10 ps, so clk_emu arrives with clk_core (255.8 and
       264.7 ps at SS), and hold is repaired at SS, TT and FF.
     - sign-off hold in both modes at SS, TT and FF (run 18)
   * - D9
     - Static drop with the same macro power on a smaller grid: a bump
       pattern of 50 um per rail centred on the die may leave the bank
       rows up to 48 um from a bump, where 1.0 had about 21 um.
     - serious
     - None in the grid. The bumps keep the pattern of 1.0, 12 pads per
       rail on this die, from ``scripts/power_sources.py``.
     - sign-off's static drop per rail (run 18)
   * - D10
     - Scan: 16 chains from 16 ports, the domains' flip-flop counts not
       stated, lockups at domain hops.
     - minor
     - None. Chains balance to 475 to 485 flip-flops, with 22 lockup
       latches at changes of branch or domain.
     - ``make s2-floorplan`` (chains) and ``make s2-checks`` (shift through
       every chain)
   * - D11
     - Idle power rises against full load, because the ports and ring
       node keep their size while the row engine and banks halve.
     - minor
     - None. It is measured on the derivative's own workload.
     - ``make s2-checks``, idle ratio (run 18: 8.25% against 15%)
   * - D12
     - The hold-buffer budget shrinks to 404 um2 (7% of 5,773.6 um2) while
       the macro inputs and crossing keep most of their need.
     - minor
     - None.
     - ``make s2-checks``, hold buffers (run 18: 3.49%)
   * - B1
     - The first draft wrote a backdoor row back early bank by bank. When a
       design read took one of the two banks of a straddling word, the
       other half went at the D edge and this half at the next H edge, and
       a core reset that acted at the edge between them left the word half
       new and half old (W = 100, fold 2, shown in simulation).
     - serious
     - An access writes back early in all of its banks or in none, decided
       from the design read's banks against both of its halves.
     - ``+test=reset_core`` (core resets swept across straddling writes
       beside design reads of either bank, which fails on the draft at
       offsets 26 and 27), ``make model`` (early write-back only where the
       design read leaves every bank of the access free)
   * - B2
     - The draft built the bank conflict from the combined write command, so
       the design read's stage-5 register reached ``conflict_q`` by a path
       that is false in function but timed.
     - minor
     - The conflict and the skip-read use only the H-edge write-backs.
     - sign-off's slack items on each release's layout
   * - B3
     - The stage-5 registers now also reach the bank command and clock-gate
       enables through the early-write decision, about three more levels on
       the address select, where G3 left 64.1 ps at 833 ps.
     - minor
     - None in the RTL. Each release is laid out again from synthesis.
     - sign-off's slack and gating items at 909 and 833 ps
