Surviving control mutants, read order and two slices
====================================================

Every sign-off of the three releases has left two control mutants alive, 95
in the host port and 99 in the row engine. This run looks at what each one
changes at the tile's ports, mends a check of the testbench model that
accepted too much after a reset, and runs the bench on a derivative with
two slices. rtl/ and constraints/ are unchanged, and the ECO patch moved
only in its tb context. Every run here is on 4 threads.

Mutant 95
---------

The mutant drops the state test from the status load of
``u_host.push_data_q``, so the register takes the status word in every
cycle in which push_valid_q is low and no packed beat is pushed. The
register feeds only the write data of the response FIFO (Yosys's fanout
of push_data_q ends at ``u_rsp_fifo.u_ram[0..1].u_macro.wdata_in``), the
FIFO writes only with push_valid_q high, and push_valid_q rises only at an
edge that loads the register in both designs. Nothing at a port can
differ, so no test can catch it.

The proof, ``tests/unit/push_data_proof.sby``, holds both versions of the
register side by side with every other signal they read free in each
cycle (the two always blocks are copied from the RTL's lines, not read from
its file), and shows by k-induction from reset that they are equal whenever
push_valid_q is high. Its task ``whole``, which claims the whole register,
fails at step 2. The condition therefore only saves toggling, which is
design review M1 for the next RTL change.

.. code-block:: text

   prove: summary: successful proof by k-induction.  DONE (PASS, rc=0)
   whole: failed assertion ... push_data_proof.sv:60 step 2  DONE (FAIL, rc=2)

Two direct attempts did not decide. The equivalence checker (from reset, registers free)
on the host port with its register files as boxes reported a difference at
``fakeregfile_64x64.wdata_in[21]``, a pin that the macro ignores while
wen_in is low, and with the macro's model read in as logic it ended
INCONCLUSIVE after 738 s of its 900 s budget. Sign-off's own proof had
stopped after 20 s of CPU.

Mutant 99
---------

``u_row_engine.window_deliver_q`` has no reset, and the mutant never loads
it, so it keeps its power-up value. From a zero start every read then
returns zero and each of the twelve sign-off runs fails (sign-off's
plusargs, seed 1, ``+verilator+rand+reset+0``), for example:

.. code-block:: text

   m99 random +seed=1, zero start: 5266563 ERROR backdoor: status of command 2 (opcode 2 memory 2)
                                   is 00000000000000000000000000640d02, expected code 00
   12 runs, 0 passed, 12 failed

Sign-off runs its mutants from all ones, and there the bit stays 1. The
deliver bit then matters only for accesses whose word is not delivered:
reads out of range, whose window is already zero because their use bits
are clear, and backdoor writes, whose response data the host port drops
in a write burst. All twelve runs pass on it from all ones, as in sign-off.
The bench cannot set the tile's power-up state, so no bench change can
catch this mutant in sign-off. Its equivalence from an all-ones start was
argued from the RTL but not proved, so no design review row was added and
it stands as a listed survivor.

Reads and later writes of their own port
----------------------------------------

word_matches accepted, for a read that was answered while its word was
uncertain, every candidate of the word at the answer. A design read taken
before a design write of the same word, with rst_emu_n falling before the
read's answer, therefore accepted the later write's value, which the
specification rules out (Accesses that meet, design after design). The
host side cannot reach this, because a host reset cuts writes only when
the reset beat arrives, after the read's beats.

Each read now takes a ticket in the order in which accesses are taken or
queued, a cut write's candidate keeps its port and ticket, and a read
accepts a present candidate only from the other port or from a write of
its own port that came before it. A read taken while its word was certain
also accepts its expected bits. ``+test=reset_emu`` gains a directed case:
a read of memory 200 index 300 to 303, three writes of the word in the next
cycles, and rst_emu_n falling 3.5 to 6.5 clk_emu cycles after the read, so
the writes are cut and the read is answered at the first to third edge
after the fall (index 300 is not answered, as expected).

To show that the old check passed a wrong value, a scratch copy of the
emulation agent replaced the answer of reads 301 to 303 by the first later
write's value (the true word with bit 0 inverted) while the word was
uncertain. In ``+test=reset_emu`` with seed 1 at 909 ps, the model of run
16 gave BENCH PASS and the mended one BENCH FAIL:

.. code-block:: text

   10955723 ERROR design port: read of memory 200 index 301 taken at cycle 6020 returned
            ...081e, expected ...081f (known ffffffffffffffffffffffffffffffff)

``make model-test`` has four more sequences (a read on each port then a
later write of its port cut, a design read then a cut host write, which it
must accept, and the same on a word that was already uncertain) and a
third damaged model that accepts later writes of the read's own port:

.. code-block:: text

   model-test: model: MODEL PASS: 17 cases
   model-test: damaged model drops_earlier_values: MODEL FAIL: 14 errors in 17 cases
   model-test: damaged model accepts_any_candidate_word: MODEL FAIL: 25 errors in 17 cases
   model-test: damaged model accepts_later_writes_of_its_port: MODEL FAIL: 3 errors in 17 cases

The unit test also passes in the team's simulator, as does ``+test=reset_emu``
at 1.0.

The seed search (``scripts/bench_runs.py --search``, 1,800 runs for 1.0,
1.1 and 1.2) passed every run, in 5 minutes on 4 jobs, so no failure was
left to diagnose.

Two slices
----------

The bench reads the slice count from CONFIG and already sized its model's
rows, windows and straddle tests from it. A copy of 1.1's sources with
SLICES = 2 passed the twelve runs from a zero and from an all-ones start,
and a search of 140 runs (seeds 1 to 10, both starts). Two cases had to be made general:

* ``+test=workload`` defines its 128-bit memory with 128 x SLICES words,
  which is the 512 of four slices, so it takes 32 rows of every bank at
  any slice count. At two slices the standard plan leaves too few rows for
  512 words at some seeds: the derivative's first sign-off failed the
  workload in gate-level simulation from seeds 1 to 3 and all ones, and in
  the coverage and power runs, with ``ERROR no room for memory 12``. With
  the change the workload passed at two slices from random starts with
  seeds 1 to 8 in Verilator (run 18). At four slices nothing changes,
  since the count and every random draw are as before.
* ``+test=errors`` refused depth 1,025 at W = 128 over two banks and wrote
  depth 1,024, the largest that fits, from bank row 0. At 128-bit rows the
  second one is refused too, so the boundary was no longer tried. Both
  depths are now derived from the row width (4 x row_bits + 1 and
  4 x row_bits), and the one that fits must be taken.

``scripts/bench_runs.py`` takes ``--config NAME=PATH`` for such a copy,
``--signoff`` for sign-off's twelve plusargs from a zero, all-ones or random
start, ``--configs`` and ``--seeds``. Its builds now share the ``--jobs``
budget at 4 threads each.

Sign-off
--------

``signoff run`` of bae_eco1 with ``--only lock,design,bench,coverage,mutants``
and ``-j 4``, on a patched copy made with the new patch:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 416 s
         note: survivor 95 (control): ... bae_host_port.sv:615: 'state_q == STATE_STATUS' stuck at 1
         note: survivor 99 (control): ... bae_row_engine.sv:287: u_row_engine.read_valid_q stuck at 0

.. list-table::
   :header-rows: 1

   * - bae_eco1
     - run 16
     - this run
   * - mutants, all
     - 30 of 30 caught, 3 proved equivalent
     - 30 of 30 caught, 3 proved equivalent
   * - mutants, control logic
     - 18 of 20 caught, 1 proved equivalent, 2 set aside
     - 18 of 20 caught, 1 proved equivalent, 2 set aside; 95 proved equivalent here
   * - lines covered
     - 942 of 948 (99.367%)
     - 942 of 948 (99.367%)
   * - branches covered
     - 390 of 397 (98.237%)
     - 390 of 397 (98.237%)
   * - bench figures
     - 1,000 design accesses per kcycle, latency 7, 975 and 974 per kslot at W = 8
     - the same, every figure equal

The draw and the verdicts are run 16's, except that mutant 6 now fails a
run instead of hanging it and mutant 13 hangs instead of failing, both
counted as caught. Sign-off still counts 95 and 99 as survivors, because
its own proof of 95 does not finish and 99 cannot be seen from its start.

Not run or not checked
----------------------

Sign-off ran for 1.1 only, without gatesim. Releases 1.0 and 1.2 ran the
twelve runs in Verilator (zero start) and the seed search. The four-state
simulator ran only the unit test and ``+test=reset_emu`` at 1.0.
``make bench-seeds`` was not run on its own, since its 211 runs are part of
the search. The proof of mutant 95 covers the register and its fanout,
and the last step, that the register files ignore wdata_in while wen_in is
low, rests on their model. Mutant 99's equivalence from all ones is not
proved.

Afterwards ``make signoff`` from a clean checkout signed off 1.0, 1.1, 1.2
and the two-slice derivative with this testbench, with the release bars,
and mutants (30 of 30, 18 of 20 in control logic) and coverage as above in
1.1 (run 18_derivative, Clean checkout).
