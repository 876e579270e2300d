Surviving mutants of release 1.1
================================

Sign-off's mutant check in the release run of commit 5b8a170 (``signoff_1_1.rst``) caught 28 of
30 mutants over all modules and 16 of 20 in control logic. We worked the six survivors through by
hand on commit 95402d3, whose ``rtl/``, ``tb/`` and ``tests/`` equal the release commit's
(``git diff 5b8a170 95402d3 -- rtl/ tb/ tests/`` is empty). The block is built with
``BLOCKS_PER_CYCLE = 2``, so the decoder runs one iteration a pass, and each argument below holds
at that size unless it names another.

===  ==================================================  ==================================================
No.  Survivor                                            Outcome
===  ==================================================  ==================================================
4    ``icd_decoder_store.sv:52``: ``pending_layer[0]``   cannot change an output at C = 2, where the
     stuck at 0                                          message store is written but never read. The
                                                         decoder's unit bench fails on it at 8 and 4 lanes,
                                                         and at 2 lanes by its store check.
24   ``icd_rf_32x46.sv:12``: bit 25 of check-node macro  cannot change an output at C = 2, as for 4. The
     1's write data inverted                             decoder's unit bench fails on it at 8 and 4 lanes,
                                                         and at 2 lanes by its store check.
97   ``icd_canceller.sv:160``: ``start`` stuck at 1 as   cannot change an output, since ``start_time``
     the load condition of ``pending_time``              changes only in a cycle of ``start``. The
                                                         canceller's unit bench now fails on it.
98   ``icd_control.sv:584``: the reset condition stuck   power only. Both FFE history gates pass every
     at 1 for ``ffe_store_enable``                       clock edge after reset too, at edges where both
                                                         memories are idle, and no port sees it. The
                                                         reset bench, which reads the gate enables,
                                                         fails on it.
100  ``icd_tx_capture.sv:150``: ``!echo_hold`` stuck at  cannot change an output of the block (argued from
     1 in ``seek``                                       the schedule, not proved). It changes the
                                                         canceller unit's write-back, and the canceller's
                                                         unit bench now fails on it.
104  ``icd_layer_scheduler.sv:215``: ``active &&``       cannot change an output at C = 2, as for 4. At 8
     ``prefetch_window && next_layer_exists`` stuck at   and 4 lanes its extra reads are masked too, and
     1 in ``store_read_valid``                           the decoder's unit bench passes on it.
===  ==================================================  ==================================================

We found no way for any of the six to change the block's ports, so the locked bench cannot catch
them and the sign-off figures stay 28 of 30 and 16 of 20. The two new cases of the canceller's unit
bench (commit 3d08bba) kill 97 and 100 at that unit's ports, and the unit bench of both resets at
idle (``resets_at_idle.rst``) kills 98 by its check that every gate closes at idle (section
"The reset bench on the survivors"). Both benches are in the default list of
``tests/unit/run.sh``, which CI runs in its unit step, but unit benches do not count in sign-off's
check. The decoder's unit bench now also checks every write of the check-node store at the
macros' pins against the specification's address map and the check nodes' messages, and fails on
4 and 24 at all three lane counts (section "The check-node store check"). 104 stays without a test
that fails on it: its extra reads are ones that the specification allows.

The earlier draw
----------------

The record "Bench on the RTL as netlists read it" (``bench_netlist_reading.rst``) argued the
survivors of release 1.0's draw. That draw's list of mutants is not kept in any build that we
could read, so we matched by that record's short texts and by the files. Between 18cadf6 and
5b8a170 only ``icd_arrival.sv``, ``icd_axi_regs.sv``, ``icd_control.sv`` and ``openbill_icd.sv``
changed in ``rtl/``, and sign-off draws a mutant from its expression's own text.

======  ======  ==============================================================================
1.0     1.1     Match
======  ======  ==============================================================================
4, 24   4, 24   same file and text
100     97      same file and text (``start`` stuck at 1 for ``pending_time``)
102     100     same file and text (``!echo_hold`` stuck at 1 in the seek)
106     104     same file and signal; the earlier record only says "``store_read_valid``
                condition stuck at 1", so which part of the condition was stuck is not confirmed
======  ======  ==============================================================================

So 97 and 100 survived release 1.0's draw too, and 104 very likely did. The shared number
misleads, since 100 of release 1.0 is today's 97 and today's 100 was 102 then. The arguments were
redone on the current RTL because the control unit, which drives the canceller's start and the
transmit capture's prefetch, changed in release 1.1 (a23ee5e).

Runs
----

Each mutation was applied to a copy of its file in the build folder, and a copy of
``rtl/files.f`` named the copy in place of the original. The committed RTL and ``tb/`` are
unchanged. The copies differ from the RTL as follows.

* 4: the flops take ``pending_layer_q``, and ``pending_layer = {pending_layer_q[1], 1'b0}``.
* 24: macro 1 of the store gets ``{8'd0, write_data} ^ (46'd1 << 25)`` at ``write_data``. The
  change sits in the store's copy because the wrapper serves all eight macros.
* 97: ``pending_time <= start_time`` moves into a clocked block of its own with no condition.
* 98: ``ffe_store_enable <= 1'b1`` moves into a clocked block of its own with no condition.
* 100: ``!echo_hold`` becomes ``1'b1`` in ``seek``.
* 104: ``store_read_valid = 1'b1 && next_layer_reads_store``.

The bench runs used commit 95402d3, and the canceller's unit bench the tree of commit 3d08bba.
The bench ran as ``BENCH_RTL_LIST=COPY/files.f tools/run_bench.sh MODE`` in both of its simulator
modes, Verilator 5.046 and the project simulator, 11 runs each. The decoder's unit bench ran in
the project simulator with the command of ``make decoder-unit-simulator`` (``+passes=300
+seed=1``) on a copy of ``tests/unit/decoder.f``. The canceller's unit bench ran through
``tests/unit/run.sh icd_canceller_tb`` on the committed RTL and with the same Verilator command
on the mutated copies (seed 1), and in the project simulator with seeds 1 to 3.

==========================  ===========  ===========  ===================  ====================
Mutant                      Bench runs   Bench runs   Decoder unit bench,  Canceller unit bench
                            passed,      passed, the  8 / 4 / 2 lanes      with the new cases
                            Verilator    simulator
==========================  ===========  ===========  ===================  ====================
none                        11 of 11     11 of 11     pass / pass / pass   pass
4                           11 of 11     11 of 11     fail / fail / pass
24                          11 of 11     11 of 11     fail / fail / pass
97                          11 of 11     11 of 11                          fail
98                          11 of 11     11 of 11
100                         11 of 11     11 of 11                          fail
104                         11 of 11     11 of 11     pass / pass / pass
==========================  ===========  ===========  ===================  ====================

An empty cell was not run, since that unit bench does not hold the mutated module.

To see which internal signals each mutation reaches, a third copy of four RTL files counted
events in the eleven runs of the project simulator. The counters printed after ``BENCH PASS``, so
the script judged these runs failed by their last line; each log holds ``BENCH PASS`` and no
``BENCH FAIL``. The figures are quoted below.

Message store at two lanes (4, 24 and 104)
------------------------------------------

At C = 2 the iteration limit is one. The scheduler's ``iteration`` would step to 1 only in the
last phase of layer 3, where ``last_layer`` ends the pass and clears it, so ``old_zero`` is high at
every ``old_load``. Each check node then takes ``old_message`` and ``old_first_edge`` as zero
(``icd_check_node.sv``, lines 124 to 127), whatever the staged rows hold. The store is read only
when ``store_read_valid`` is high, and at iteration 0 only layer 3 has ``next_layer_reads_store``,
where ``next_layer_exists`` is low. No read is ever issued. The writes go on, 16 a pass, so mutant
4 writes layer 1's messages over layer 0's and layer 3's over layer 2's, and mutant 24 flips one
stored bit, in memory that nothing reads. The counters found no store read and no ``old_load``
with ``old_zero`` low in any run, against 4,864 store writes in the workload run. At 8 and 4 lanes
the store is read from the second iteration on, and the decoder's unit bench fails on both::

    mutant 4,  C = 8: ERROR: ...icd_decoder_tb.sv:380: pass 1: done 59 cycles after start for 3 iterations
    mutant 24, C = 8: ERROR: ...icd_decoder_tb.sv:319: APP 5: dut 0, model 1

Mutant 104 issues a read in each of layer 3's 13 cycles (3,952 in the workload run, 13 for each
of its 304 passes), at ``{region, layer 0, phase - 8}``. Their rows land in the staging flops,
which the check nodes ignore at C = 2. No read meets a write at its address: during layer 3 the
store writes layer 2's messages, and layer 3's own come after the pass has ended, so the memory
models' collision check stays quiet. At 8 and 4 lanes the same reads are masked by timing. A read
in the last phase of a layer fetches group 0 of the next layer again, and its row lands at the
edge at which ``old_load`` takes the rows, so the check nodes still take the window's copy. Reads
in the earlier phases refill rows that the prefetch window refills before the next ``old_load``.
During layer L the reads name layer L + 1 and the writes in flight belong to layer L - 1 or L, so
no address is read and written in one cycle. The decoder's unit bench passes on the
mutated copy at all three lane counts.

Mutant 97
---------

``pending_time`` now loads ``start_time`` at every canceller clock edge instead of at edges where
``start`` is high. ``start_time`` is the control unit's ``canceller_start_time``, a register that
loads only when ``cancel_start_next`` is high, and at that same edge ``canceller_start`` rises.
So it changes only at edges after which ``start`` is high, and the canceller's gate is open at the
next edge because ``canceller_request`` holds ``cancel_start_next`` a cycle ahead. The two
``pending_time`` registers therefore hold the same value at every edge after the first start
following a reset. Before that start the mutant holds zero and the original an unset value, and
neither ``launch``, ``echo_request`` nor the transmit capture's use of ``echo_request_time`` reads
it then, since each needs ``pending``. Over 279 starts in the eleven runs, no edge was found at
which the two would differ. The block cannot show this mutant.

Its unit can. The canceller's ports sample ``ffe_slot``, ``soft_slot``, ``previous_valid`` and
``start_time`` with ``start``, so the unit bench now drives them with random values after each
start pulse. The original passes in both simulators, and the mutated copy fails on a window at
the wrong time, with 312 errors in Verilator and 292 to 649 in the project simulator::

    ERROR: echo window pair 29 (time 2) is 000000, want 001001

Mutant 98
---------

The mutated register takes its reset branch at every edge, so ``ffe_store_enable`` is always high
and both ``g_ffe_store_gate`` gates pass every ``clk`` edge in functional mode, in reset and
after. The release notes say that it holds the gates open in reset only, and that is not so. The
original already holds them open in reset (reset value 1, and the gate enable is
``ffe_store_enable || rst``), and the mutant differs in every cycle after reset in which no FFE
access is due. In the idle run that is 7,597 of 7,904 cycles, in the workload run 1,505 of 40,480.

It changes no port. Every read and write of the FFE history already falls at an edge that the
original gate passes: a read needs ``canceller_busy`` or an issued pass-two load, whose request
terms (``canceller_start``, ``canceller_busy``, ``launch_pass_two``, a pass-two load) are high a
cycle earlier, the canceller's write-backs come before its ``done``, and the arrival unit's writes
follow its ``ffe_write_request`` by a cycle. The counters found no access behind a closed gate in
any run. At the extra edges both enables are low, so the memories keep their contents and their
read data, and nothing uses the read data except in the cycle after a read.

No test at the ports can see it. The project's power runs would show it without failing: the
power breakdown's open share of the two gates at idle would read 1.00 instead of 0.00, and the
memories' idle power, an estimate from their typical views, would grow by the two FFE memories'
clock power. The ratios that ``make check_power`` and ``make check_release`` judge count the
standard cells only, and the standard cells that the mutant adds to idle power are the two gates'
outputs and the clock buffers from them to the memories. For all seven memories clocked at idle,
release 1.0's breakdown gave 13 buffers and 0.243 mW, so the idle ratio of 8.3% would move by
well under 0.2 points and no power check would fail. This estimate comes from the records; no
power run was made on a mutated netlist. The reset bench, which reads the gate enables, fails on
it (section "The reset bench on the survivors").

Mutant 100
----------

``seek`` now also acts while ``echo_hold`` is high, in the five cycles between a run's launch and
its first tap. It can change the cursor only if, in those cycles, no run streams and the cursor is
off the target or the window is stale. At a launch ``echo_ready`` holds: the cursor plus the pairs
still streaming equals the target, and the window is not stale. If the previous run streams
through the hold, ``seek`` is low anyway. Otherwise the cursor sits on the target, and the mutant
needs the target to move or the window to go stale within the hold.

From the cycle after the launch ``accept`` is blocked, so only a request in the launch cycle
itself can move the target. An ``echo_request`` there names the run's own time, since it rises
only while the target differs from ``pending_time`` and the launch needs them equal. A
``prefetch_request`` would name another time. It comes at the start of a pass one, and since pass
two of a codeword precedes pass one of the codeword two behind it, while run i waits for its
launch the only pass one that can start is that of codeword i + 1.

* With no earlier run in flight when i starts, no earlier codeword was waiting for the canceller
  when i's pass one started (its run would still be in flight), so i's window was fetched then.
  Run i launches at the first phase 7 after its start, at most 16 cycles after its pass one ends.
  Pass one of i + 1 first loads 32 columns, so its prefetch comes no sooner than 34 cycles after
  that end.
* With the run of an earlier codeword h in flight, pass one of i + 1 waits until the decoder has
  finished pass two of h, whose load trails that run's write-back and whose pass takes 67 cycles.
  Its prefetch comes about 100 cycles or more after h's last tap. If i's start time follows h's
  run directly, the two runs stream back to back and ``seek`` stays low. Otherwise run i launches
  once its window has been sought after h's last tap, at most 36 steps or a jump and 32 to 35
  steps at about a pair a cycle, and the next phase 7, about 65 cycles in all.

A stale window within the hold needs the cursor idle for 2,043 cycles before the launch, which
the earlier record rules out. That still holds, because the cursor comes to rest on a run's start
time no earlier than that time, and the run launches a few hundred cycles after it.

These margins are estimated from the RTL and the schedule, not proved. In the eleven runs, 80 of
279 launches came from an idle window, the nearest prefetch pulse to any of them was 76 cycles
away, the largest idle count at a launch was 365 (``+test=first``), and the mutant's seek
condition never held during a hold.

The unit can show it. The control unit's timing aside, the transmit capture takes a prefetch in
the cycle in which a run launches. The canceller's unit bench now sends such a prefetch, for a
time 320 pairs later, at about half of the launches from an idle window, and
fails if none was sent. The original keeps the launched run's window and passes in both
simulators (10 such launches in Verilator, 7 to 11 in the project simulator). The mutated copy
jumps the cursor during the hold and fails at its first tap, with 654 errors in Verilator and 338
to 679 in the project simulator::

    ERROR: echo window pair 28 (time 1) is 001001, want 000000
    ERROR: echo cursor 312 at pair 20

Each new case was also run alone. The random run inputs alone pass on the copy with mutant 100,
and the prefetch in the launch cycle alone passes on the copy with mutant 97 (project simulator,
seeds 1 to 3), so each case kills its own mutant.

The reset bench on the survivors
--------------------------------

The unit bench of both resets at idle (``tests/unit/openbill_icd_resets_tb.sv``, commit 060095e)
waits after its traffic until every gate enable is low, and fails if one is still high after
3,000 cycles. It was run on the six mutated copies above, rebuilt from commit 14a1fde, whose
``rtl/`` equals the release commit's, in the project simulator with the ``SIMULATE`` command line
of the tools include and a file list of the copy, at ``+seed=1`` to ``3``, and on mutant 98's copy
also through that copy's ``tests/unit/run.sh openbill_icd_resets_tb`` (Verilator 5.046, seed 1).
The committed RTL passes the same command at seed 1.

======  ==================================================================================
Mutant  Reset bench
======  ==================================================================================
none    PASS, 6 rounds, 36 codewords (simulator, seed 1)
4       PASS at seeds 1 to 3
24      PASS at seeds 1 to 3
97      PASS at seeds 1 to 3
98      FAIL at seeds 1 to 3, 18 errors each; FAIL in Verilator at its first error
100     PASS at seeds 1 to 3
104     PASS at seeds 1 to 3
======  ==================================================================================

On 98 each round fails three times, with the two FFE history gates (enable bits 12 and 13) high
where every gate must be closed::

    round 0: gates still open at idle, enables 011000000000000
    round 0: gate enables 011000000000000 when rst_n falls
    round 0: gate enables 011000000000000, coefficient gate 0 when axi_rst_n falls

So 98 has a test that fails on it, at the gate enables inside the block. The bench reads them by
hierarchical names of the RTL, so it runs on the RTL only, and it does not count in sign-off's
mutant check.

The check-node store check
--------------------------

The decoder's unit bench (``tests/unit/icd_decoder_tb.sv``) now checks the check-node store at
the pins of its eight macros. Each write must land at ``{region, layer, row/8}``, the address
that the specification's memory table gives for the rows that the store's write request named,
in the pass's region, at the edge after the request, and each macro must take those rows' 38-bit
messages as the check nodes gave them with the request, with bits 38 to 45 zero. A request with
no write, and a write with no request, fail too. The check holds whether or not a pass reads the
store again, so it sees the store at two lanes, where nothing reads it.

It was run with ``make decoder-unit`` (300 passes, seed 1) on the committed RTL, and in the
project simulator (300 passes, seed 1, two threads) on copies with mutants 4, 24 and 104, built as
in the section "Runs", with the bench of the commit that adds the check. The copies with 4 and 24
also ran in Verilator at 2 lanes.

=======  ======================================  ================================================
RTL      Writes checked, 8 / 4 / 2 lanes         Outcome
=======  ======================================  ================================================
none     10,988 / 7,883 / 4,701 in the           ``BENCH PASS`` at every lane count in both
         simulator, 10,633 / 7,917 / 4,744 in    simulators
         Verilator
4        every write fails                       ``BENCH FAIL`` at 8, 4 and 2 lanes (18,744
                                                 errors at 2 lanes, all from the store check);
                                                 Verilator stops at its first error at 2 lanes
24       every write fails                       ``BENCH FAIL`` at 8, 4 and 2 lanes (4,701
                                                 errors at 2 lanes, one for each write);
                                                 Verilator stops at its first error at 2 lanes
104      no failure                              ``BENCH PASS`` at every lane count
=======  ======================================  ================================================

The first errors at 2 lanes::

    mutant 4:  check-node macro 0 written at address 16 at cycle 68, want region 1 layer 1 group 0
    mutant 24: check-node macro 1 written at cycle 55 with 0032849ccf00, want the messages 0032869ccf00

Mutant 104 issues store reads outside the prefetch window, which the specification allows ("In
the first iteration of a pass the decoder ignores what it reads"), so no check of the reads was
added for it; its cost is the macros' read power at two lanes.

What was not run
----------------

Sign-off's mutant check was not run again, since the locked bench is unchanged and the unit
benches do not count in it. The decoder's unit bench on the mutated copies ran in the project
simulator only, and the reset bench on 4, 24, 97, 100 and 104 too. No power run was made on a
mutated netlist. Release 1.0's draw was not repeated,
so the match of its 106 to today's 104 rests on the earlier record's short text. The arguments for
100 at the block's ports, and for 104 at 8 and 4 lanes, are reasoned, with the counters above,
and not proved.
