Unit benches: the decoder in the simulator, and the syndrome unit
===================================================================

What changed
------------

- ``make decoder-unit`` (``tests/unit/decoder.mk``) runs the decoder's lint and its unit bench at
  8, 4 and 2 lanes in Verilator and in the project simulator. Before, nothing included the file
  and the simulator's command line that it calls was defined nowhere, so its simulator target
  could not run. The simulator target now also fails on the simulator's own exit status, not only
  on a missing ``BENCH PASS`` line.
- ``tests/unit/icd_syndrome_tb.sv``, run by ``tests/unit/run.sh``: the syndrome unit at 8, 4 and
  2 lanes side by side. With the code's model that it shares with the decoder's bench
  (``tests/unit/icd_code_model_pkg.sv``: check equations, the inverse of the parity part over
  GF(2), syndromes, code words), the bench builds sign patterns with a given syndrome and checks
  the unit's ``zero`` output after one capture for: every one of the 255 nonzero syndromes that
  lie inside each group of eight checks (16 groups, 4,080 captures), each of the 128 checks
  failing alone, 200 code words, each with one sign error, 200 random patterns, and 200 code
  words whose last-written columns take a random delta, so that their signs come from the sum of
  APP value and delta.
- Both run in CI (``scripts/ci.sh`` steps ``unit`` and ``decoder-unit``).

Runs (working tree of this change, Verilator 5.046 and the project simulator)
------------------------------------------------------------------------------

===========================================  ======================================================
Run                                          Result
===========================================  ======================================================
``make decoder-unit`` (300 passes, seed 1)   lint passes at each lane count (-Wall; the one
                                             report, bits 45 to 38 of the decoder store's read
                                             data unused, is listed and does not fail, as the
                                             target intends); BENCH PASS at 8, 4 and 2 lanes in
                                             both simulators; 4 min 0 s
``tests/unit/run.sh`` (all five benches)     5 passed, 0 failed; 1 min 54 s
``icd_syndrome_tb``                          PASS: 5,008 captures, 600 delta cases with a
                                             nonzero syndrome
===========================================  ======================================================

Seen to fail
------------

Each mutation was applied to a scratch copy of ``rtl/icd_syndrome.sv``; the committed RTL is
unchanged. The syndrome bench was run on both again once it took the shared code model, with the
same outcome (789 errors on the first; 600 on the second), and the decoder bench's six runs
printed the same counts as before the move.

- ``zero`` reads flags 0 to 14 only, leaving group 15's eight checks out of the zero test: the
  decoder bench in the simulator (300 passes at 8, 4 and 2 lanes) passes, so the mutation
  survives it; the syndrome bench fails with 789 errors, the first on syndromes inside group 15.
- The last-written columns take the APP sign and leave out the lane's delta: the decoder bench in
  the simulator fails (BENCH FAIL, 995 errors; make stops with exit 2), and so does the syndrome
  bench, first on code words with last-column deltas.

The first mutation is a probe that the decoder's unit bench missed: a syndrome that is nonzero in
group 15 alone arises from random decoding only rarely, since every column of the code meets
three of the four layers. The syndrome bench now tests each such syndrome directly. The top-level
bench and sign-off's mutant check were not run on this mutation.

Later, the decoder bench gained a check of the check-node store at its macros' pins (address map
and messages of every write). Its failing cases, mutants 4 and 24 of release 1.1's draw at every
lane count, are recorded in "Surviving mutants of release 1.1", section "The check-node store
check".

The launch-cycle prefetch behind a streaming run
------------------------------------------------

With the transmit capture's two readers, sign-off's mutant check drew the mutation that leaves
``!echo_hold`` out of ``seek`` in ``rtl/icd_tx_capture.sv`` (``seek`` stuck open under
``echo_hold``, mutant 96 of that check), and the canceller's unit bench passed on it. The bench
drove its prefetch in a run's launch cycle only when no run was streaming. The run reader then
takes the window at the next edge, before the moved target can shift the seek reader, so the
window handed over is still right. Behind a run that still streams, the hand-over waits for that
run's last tap, and the mutant's seek reader jumps towards the new target in the meantime.

The bench now sends the launch-cycle prefetch (to the launched run's start time plus 320 pairs,
as before) on either kind of launch, with even odds, and prints the two counts apart. It fails if
either count is zero. No existing check was taken out or loosened.

======================================  ==========================  ===========================
Run of ``icd_canceller_tb``             Verilator 5.046             Project simulator
======================================  ==========================  ===========================
Committed RTL, seed 1                   PASS, 14 idle, 11 behind    PASS, 10 idle, 5 behind
Committed RTL, seed 2                   PASS, 9 idle, 13 behind     PASS, 5 idle, 9 behind
Committed RTL, seed 3                   PASS, 7 idle, 12 behind     PASS, 9 idle, 7 behind
Mutation, this bench, seeds 1 to 3      fail at each seed           fail at each seed
Mutation, previous bench, seeds 1 to 3  PASS at seed 1 (7 runs)     PASS at each seed (8, 6 and
                                                                    11 runs)
======================================  ==========================  ===========================

"Idle" and "behind" count the runs that met the prefetch in their launch cycle from an idle
window and behind a streaming run, and the counts in the last row are those of the previous
bench's single count. Verilator ran through ``tests/unit/run.sh icd_canceller_tb`` with ``SEED``
set, and the project simulator with the same source list and its seed option. The mutation was
applied to a copy of ``rtl/``, ``tb/`` and ``tests/unit/`` in the build folder, and the committed
RTL is unchanged. The previous bench ran on the mutation in Verilator at seed 1 only.

On the mutation, the first failing run at seed 1 in Verilator is run 2 (start time 517), which
launched while run 1 streamed. The seek reader jumped towards 837, and the run reader took over an
empty queue with its cursor at 803, the jump's base less one. The log opens with

.. code-block:: text

   ERROR: echo queue empty at a tap
   ERROR: echo cursor 803 at pair 0

and the bench stops on its error limit (``too many errors``, 214 error lines). Seeds 2 and 3 fail
the same way, with the cursor at 2019 and 1359.

The whole list of ``tests/unit/run.sh`` ran once on the same tree: 6 passed, 1 failed. The smoke
bench fails at its STATUS read, ``read 008: 00000104 resp 00, expected 00000004 resp 00``, since
it still expects 0 in the layout revision bits 11:8, which the RTL now sets to 1. This change
touches neither that bench nor the RTL, so it fails the same way without it, and we left it for a
fix of its own. Sign-off's mutant check was not run again.
