Testbench model mend and the three releases signed off again
=============================================================

Release 1.2 had passed every sign-off check but one: the gate-level run
of ``+test=reset_host`` on the synthesis netlist from start seed3, which
failed on a fault of the testbench's model, not of the tile (run
15_grade, What failed on the way). This run mends the model, searches for
other faults of the same kind with many more seeds and starts, holds the
design port's assertions off until the port's reset has acted, and signs
off releases 1.0, 1.1 and 1.2 again with the mended testbench. rtl/,
constraints/, model/ and the flow are unchanged, and every layout is byte
for byte that of run 15. Every run here is on 8 threads unless it says
otherwise.

The model's fault
-----------------

The model applies a backdoor write burst to its storage when the burst is
queued, and a design write when the tile takes it. A write that a reset may
have cut left its word with a list of candidates: the value before the
write and the write's value. The value before the write was taken as one
value, the model's guess at the moment the write was queued. For a word
that an earlier cut had left uncertain, that guess is the earlier write's
value, so when a second write on the word was cut too, the word's value
from before the first write, which the tile may legally keep, was no
longer a candidate. The gate-level failure of run 15 is this case: memory
40 index 199 kept its fill through two bursts that rst_host_n cut before
either reached it.

The same fault has a design-side form, found by the search below: a design
write taken while rst_emu_n was low leaves its word uncertain, and a second
design write taken after the release and cut by the next rst_emu_n within
16 cycles again dropped the word's first value (``+test=reset_emu``, zero
start, seeds 10 and 43; in seed 10, memory 6 index 82 kept its fill
through both writes).

A second weakness of the same code, found by reading it rather than by a
failing run, accepted too much rather than too little: a read taken while its word was uncertain, and answered after a
later write to the word had been queued, found no candidates at its answer
and fell back on the expected bits, which were all unknown, so any value
passed.

The mend
--------

* The interface specification (Resets, Writes cut by a reset) now states
  the outcome after any sequence of completed and cut writes, with a table
  that includes two bursts cut one after the other on one word. The text
  had said only that accesses taken in the 16 cycles before a reset may or
  may not take effect and that the results of backdoor accesses in flight
  are discarded.
* Each write now takes a ticket when it is queued (backdoor) or taken
  (design side), and the ticket keeps every value that the word may hold
  just before the write: its candidates when it is uncertain, else its
  stored value on the bits the model knows. A cut write makes its word's
  candidates the ticket's values and its own value, or adds its value to the
  candidates that an earlier write cut by the same reset already gave the
  word. A write that completes, and a read that the bench adopts, replace
  the candidates by one value, so they rule out what came before.
* A read taken while its word is uncertain keeps that moment's candidates
  under a ticket of its own and is judged against them, and against the
  word's candidates at its answer when it is still uncertain then (which
  keeps the directed cases in which a design write and a host read meet).
* Candidates carry their known bits, so an unknown bit of a word's earlier
  value is not taken for a zero.
* ``+test=reset_host`` gains a directed case: on memory 40 index 255 (the
  last word of a 256-word burst at W = 128), two write bursts from index 0,
  each cut by rst_host_n 200 ns after it is queued, before it reaches the
  word, then a read of the word and a read-back of every word left
  uncertain. The case prints a note if a burst reached the word; in every
  run here it did not, and the tile kept the fill.
* ``eco/eco1.patch`` changed only where the mend moved its context in tb/:
  line offsets, two context lines and the blob names of the three tb files.
  Its hunks in rtl/ and constraints/ are byte for byte those of run 15
  (the three rtl sections and the constraints section compare equal as
  text), and so are the sections of ``tb/bae_ring_agent.sv``. Of the 44
  changed lines of the patch (``git diff e60d3ea -- eco/eco1.patch``), 32
  are hunk headers with new line numbers and 6 are index lines; the other
  six are context lines:

  .. code-block:: text

     -                               recent_writes[w].after);     (tb/bae_emu_agent.sv, reset_falls)
     +     end
     -     int offset;                                             (tb/bae_model.sv, after location_t)
     -   } location_t;
     +     logic [127:0] known;
     +   } candidate_t;

The directed case, before and after, in Verilator with sign-off's seed
(``+verilator+seed+1``). Before: the mended ``tb/bae_tb.sv`` with the
model and agents of run 15. After: the mended testbench.

.. code-block:: text

   before, 1.0 at 909 ps: BENCH FAIL
     18149063 ERROR backdoor: read of memory 40 index 255 returned d6bd9e5ff00519a9aedbd546a380a6ca,
              expected baa6d8bf69fa350e674a21145a48f6d8 (known 00000000000000000000000000000000)
   before, 1.2 at 833 ps: BENCH FAIL
     16366563 ERROR backdoor: read of memory 40 index 255 returned fa70d3d34048f55291c48b20be85bd69,
              expected a570d33b1388e2661b24fae88ce874ca (known 00000000000000000000000000000000)
   after, 1.0 at 909 ps and 1.2 at 833 ps: BENCH PASS, no note (the tile kept the fill)

The returned word is the fill; the model of run 15 accepted only the two
bursts' values. The later errors of the run before the mend are the
read-back of the other words that both bursts cut.

The mended check fails on bad input:

* ``make model-test`` runs ``tests/unit/model_tb.sv``, which drives the
  model alone through thirteen sequences of completed and cut writes and
  adopted reads and checks that a read accepts exactly the values of the
  specification's table and rejects a value that was never written and the
  values that a completed write or an adopted read ruled out. It passes on
  the model, and fails on two damaged copies: one that drops the ticket's
  values when a write is cut (13 errors in 13 cases) and one that accepts
  any word while a word is uncertain (18 errors). The thirteenth case, two
  words cut by one reset with the same value, was added after the sign-off
  run below; it passes on the signed-off model.
* A tile mutant in a scratch copy of the RTL, which flips bit 0 of every
  backdoor write to index 255, fails ``+test=reset_host``: among others,
  the directed case's read of memory 40 index 255 returned d6bd9e5f...cb, a
  value that was never a candidate (its fill ends in ...ca).

Assertions
----------

From a random start the design port's two assertions in the RTL fired at
the first clk_core edges, before the port's reset had reached its logic:
the reset pins fall 0.2 ns after time zero, but the reset synchronizer's
plain stages and the port's phase registers start at random and hold a
released reset and a known phase for up to two edges. The bench now turns
every assertion off at time zero and on again at the fourth rising
clk_core edge after rst_core_n or rst_emu_n first falls, when the port is in
reset (Resets: from the fourth edge on, the port takes no transfer), and
changes nothing about them after that. A scratch RTL mutant whose ingress
register loads on the wrong edge (with its clock gate always open) still
fires the assertion at 8,428 ns from both a zero and a random start
(``+test=reset_emu``, seed 10).

Seed search
-----------

``make bench-search`` (``scripts/bench_runs.py --search``) builds the bench
in Verilator as sign-off builds it and runs each reset test (reset_emu,
reset_core, reset_host, reset_ring, reset_all) from Verilator seeds 1 to 50
and the random and ordering tests from seeds 1 to 25, each once from a zero
start and once from a random start of the design (+verilator+rand+reset+2),
for release 1.0 at 909 ps, the ECO's sources at 909 ps (1.1) and the grade's
at 833 ps (1.2): 600 runs a configuration, 1,800 in all, about 2 minutes
on 7 cores. The Verilator seed also seeds the traffic of a run without
``+seed``. The same script ran on a copy of the testbench of run 15 (commit
e60d3ea).

.. list-table::
   :header-rows: 1

   * - configuration
     - testbench of run 15
     - mended testbench
   * - 1.0 at 909 ps
     - 527 pass, 73 fail: 48 assertions at the first edges (random start, seeds 3, 10, 17, 19 in every test and 26, 27, 28, 48 in the reset tests), 22 reset_host reads (16 through the backdoor, 6 on the design side; seeds 7, 8, 13, 14, 18, 23, 24, 38, 42, 44, 50 from each start), 3 reset_emu backdoor reads (zero start seeds 10 and 43, random start seed 43)
     - 600 pass
   * - 1.1 at 909 ps
     - 527 pass, 73 fail, the same runs as 1.0
     - 600 pass
   * - 1.2 at 833 ps
     - 535 pass, 65 fail: the same 48 assertions, 17 reset_host reads (10 through the backdoor, 7 on the design side; zero start seeds 3, 11, 19, 27, 29, 33, 35, 36, 42, 43, random start seeds 11, 29, 33, 35, 36, 42, 43)
     - 600 pass

Diagnosis. Every assertion fired at 0 ns of simulated time in whole
nanoseconds, at the first clk_core edges, before the port's reset had
acted. Every failed read was of a word that resets had cut writes to; the
two traced in full (``reset_host``, zero start, seed 38 in 1.0, memory 40
indices 77 to 96, and ``reset_emu``, zero start, seed 10, memory 6 index 82)
each kept its value from before the first of two cut writes, which the
table allows. To tell the testbench's faults from the tile's with the same
stimulus, the 211 failed runs were run again on a copy of the mended
testbench with the new directed case taken out, so that each test draws the
same random numbers as before: all 211 passed. With the model's
unit test showing that the mended model accepts only what the table allows,
every failure of the search is a fault of the testbench (the model's
candidates, or the assertions' timing) and none is a fault of the tile, so
nothing stands in ``signoff/pending`` for the tile.

The 211 runs are kept as fixed runs in ``tests/bench/seeds.txt`` and run by
``make bench-seeds``, which ``make test`` runs beside ``make model-test``
(about 3 minutes together on a loaded machine with 3 jobs, most of it the
three bench builds). ``bench-seeds`` was seen failing on the testbench of
run 15 (211 of 211 runs failed there).

Sign-off
--------

``make signoff`` ran from a clean clone into an empty build folder. The
clone was made of e60d3ea, the last commit of run 15, and built 1.0's
stages to GDS there (``make gds power-sources``, 8.5 minutes); it was then
brought to f05ba1b, which holds the mend, the bench runs and the removal of
the grade's pending row, and ``make signoff`` ran. The commits between
change tb/, the tb context of the ECO's patch, scripts, tests, documents,
the Makefile's bench targets and ``signoff/pending``, and no input of 1.0's
stages, which make therefore kept. The ECO's and the grade's stages were
rebuilt from synthesis, because their source stamps cover the testbench and
the patch. Before that run, a dry run of ``make signoff`` (``make -n``) in
the same clone started a real sign-off of 1.0 on 46ffbeb, since make runs
a recipe line that calls make even under -n; it was stopped, its folder
removed, and its results are not used.

The verdicts, with the release bars:

.. code-block:: text

   SIGNOFF PASS bae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bae_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (each: PASS gatesim 24 of 24 items passed, PASS record 30 of 30 items passed)

* Release 1.0: every own check and all seven self-tests passed. Final DEF
  and netlist byte for byte those of run 15's clean checkout (and so of run
  14), and the synthesis netlist too.
* Release 1.1: every own check passed and ``eco1-equiv`` proved the ECO
  netlist equal to the patched RTL. Its synthesis netlist and final DEF and
  netlist came out byte for byte as in run 15.
* Release 1.2: rebuilt from synthesis; the synthesis netlist, every stage's
  database and DEF that were compared (placement, routing, final) and the
  final DEF and netlist are byte for byte those of run 15. The gate-level
  run that had failed, ``synth/test=reset_host`` from seed3, now ends in
  BENCH PASS with 0 errors, and its directed case printed no note, so the
  netlist kept the fill through both cut bursts. Every own check of
  ``make grade-checks`` passed (clk_core skew 58.8, 47.8 and 40.4 ps at SS,
  TT and FF, hold buffers 3.40%, SLVT 8.34%), and ``grade-equiv`` proved
  the netlist equal to the RTL it was built from (3,413 of 3,413 compare
  points).

The three GDS files differ from run 15's only in the dates of the library
and of each structure: with those fields cleared, each file's SHA-256 equals
that of run 15's. The whole run, from the start of ``make signoff`` to the
end of the grade's own checks, took 2 hours and 50 minutes (10,199 s),
and make exited 0. The three sign-offs
ran one after the other.

The test command, ``.ci/run`` on a clean clone of f05ba1b with an empty
HOME, passed in 23 minutes (1,402 s), beside the sign-off run and at a
lower priority, and again on 2485393, with the unit test's thirteenth case
and the documents, in 21 minutes (1,282 s).

Own-check figures that moved. The own power and backdoor checks run the
workload test in the team's simulator, not in Verilator, and there the
mended testbench drew other random traffic: the workload's windows moved by
7 to 48 ns, and with them these figures, all within their limits. The
likely cause is the new initial block ahead of the test processes, which
changes how that simulator seeds each process; this was not checked
further. Sign-off's bench figures, from Verilator, did not move.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, run 15 / run 16
     - 1.1, run 15 / run 16
     - 1.2, run 15 / run 16
   * - idle standard-cell power, % of full load at TT (limit 15)
     - 5.28 / 5.33
     - 5.65 / 5.67
     - 5.96 / 6.03
   * - full-load standard-cell power at TT, mW
     - 34.737 / 34.425
     - 34.995 / 34.878
     - 39.722 / 39.264
   * - backdoor accesses in the full-load window's slots
     - 672 of 1,210 / 665 of 1,210
     - 665 of 1,210 / 678 of 1,210
     - 744 of 1,320 / 737 of 1,320
   * - backdoor yields in the full-load window (own write-backs)
     - 81 (1) / 92 (2)
     - 97 (1) / 79 (2)
     - 98 (0) / 102 (1)

Every other own-check figure is the same as in run 15.

Mutants and coverage before (run 15's clean-checkout sign-off) and after
(this one), from each configuration's sign-off report:

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all
     - mutants, control logic
     - lines covered
     - branches covered
   * - 1.0 before and after
     - 30 of 30 caught, 3 proved equivalent
     - 18 of 20 caught, 1 proved equivalent, 2 set aside
     - 926 of 932 (99.356%)
     - 380 of 387 (98.191%)
   * - 1.1 before and after
     - 30 of 30, 3 proved equivalent
     - 18 of 20, 1 proved equivalent, 2 set aside
     - 942 of 948 (99.367%)
     - 390 of 397 (98.237%)
   * - 1.2 before and after
     - 30 of 30, 3 proved equivalent
     - 18 of 20, 1 proved equivalent, 2 set aside
     - 944 of 948 (99.578%)
     - 391 of 397 (98.489%)

The draw is the same 56 mutants in each (the 50 counted and those that
proofs or the set-aside rule replaced), with the same verdicts, except that
one mutant of 1.0 (number 111, in the row engine), one of 1.1 (number 6,
in the host response FIFO) and one of 1.2 (number 13, in the core reset
synchronizer) now hang a run instead of failing it, which counts as
caught. So are the two survivors in control logic that every
sign-off of the three releases has reported:
number 95, ``state_q == STATE_STATUS`` stuck at 1 in the logic of
``u_host.push_data_q`` (``rtl/bae_host_port.sv``, line 615), and number 99,
``read_valid_q`` stuck at 0 as the load condition of
``u_row_engine.window_deliver_q`` (``rtl/bae_row_engine.sv``, line 287). They
were not analysed or answered with a test in this run and stand as a listed
weakness. The directed case added no line or branch, since the same code
runs in the test's earlier host resets. The bench figures that sign-off
records (those of the workload run) did not move, so no record run was
needed: each release-bars run compared them with ``runs/signoff.csv``
(record 30 of 30 for 1.0 and 1.1).

Not run or not checked
----------------------

The search ran in Verilator only, at the RTL, with the starts that
Verilator gives; the four-state simulator and the gate-level netlists ran
only sign-off's twelve runs (gatesim, from its four starts). The search's
random starts draw new values for the design's registers and memories, but
the stimulus of a random-start run also depends on those draws, so the
diagnosis by identical stimulus holds exactly for the zero-start runs and
for the random-start runs as far as Verilator draws the same initial state
for an unchanged design. The model's unit test covers the sequences in its
table, not every interleaving of design and backdoor writes on one word,
which the random tests avoid by giving each word one owner. The descriptor
table's candidates after a cut descriptor access were not changed and not
searched beyond the reset tests.

The model walks a word's candidates with ``foreach (candidates[key][c])``.
The team's simulator accepts it with a warning that the loop variables
should stand in one pair of brackets; by the standard's letter ``key`` could
be read as a second loop variable. Both simulators read it as an index: the
unit test's case of two words cut by one reset with the same value, which
would fail otherwise, passes in Verilator and in the team's simulator. The
line was left as signed off.

The directed case depends on the tile not reaching index 255 within 200 ns
of a burst's start; a tile that did would make the case print its note and
test less, though the run would still pass or fail on the model.

Weaknesses that stand: the two surviving control mutants above; the
grade's clk_core skew at SS, 58.8 ps against 60 (unchanged, as this job
requires); and the search, which covers Verilator's view of the RTL only.
