Spacing run: codewords just above the full rate
=================================================

The workload run sends a codeword exactly every 256 cycles, and there the RTL of 07179dd kept
pace. At spacings a few cycles longer it did not. Its canceller could launch a run with no gap
only when the run's start time was exactly 256 cycles after the previous one, so with codewords
that all need pass two and 1 to 3 idle cycles between them, the latency from last pair to
``pcs_last`` grew by 7 to 13 cycles with every codeword. After about 33 codewords the arrival
unit wrote a channel LLR store at the address that a late pass-one load was reading, and the
memory model stopped the run. The mend is the transmit capture's second reader (ca02a02), which
prepares the next run's echo window while a run streams. This record covers the bench run that
shows the fault and holds the mend to it.

The run
-------

``+test=spacing`` is added by a patch to the copy of the locked bench, applied after the
``RESCUED`` patch (``bench/throughput.patch``, listed in ``bench/bench.mk``). It is the twelfth
sign-off run, ``+test=spacing +seed=13``, which is as many as sign-off takes. ``CTRL`` stays at
0x3 and the bench's channel taps are committed, as in the workload run. Every codeword is drawn
so that pass one fails in the model, and the run sends three kinds of stream, each starting from
an empty block:

=============================  =========  ====================================================
Stream                         Codewords  Spacing of the markers
=============================  =========  ====================================================
idle 1, 2, 3                   90         257, 258 and 259 cycles in turn
spacing 257 to spacing 320     20 each    constant, every spacing from 257 to 320 cycles
idle after every fourth        80         256, 256, 256 and 257 cycles in turn
=============================  =========  ====================================================

At a spacing that is a multiple of eight every marker falls at one place in the eight-cycle
frame, and whether the old RTL fell behind depended on that place. Each constant-spacing stream
therefore starts at its own clk edge modulo 8, so that the eight spacings of each remainder
modulo 8 start at all eight. The offset in that rule was chosen so that the stream at 304 cycles
starts where the old RTL was seen to fall behind. ``+part=gaps``, ``+part=spacings`` or
``+part=rate`` runs one kind alone.

Each output is checked against the model, as in every run, and each codeword must have run pass
two. The latency of each codeword, as the bench measures it, must stay within 836 cycles, the
interface's bound under load (580 plus one codeword period). Within a stream, no codeword may
take more than 40 cycles over the quickest codeword of that stream. A correct block's latency
under load follows the spacing and moves with the frame phase of the last pair, by a few cycles,
while a block that falls behind adds cycles with every codeword. The last codeword of a stream
has no successor holding the decoder and finishes up to about 80 cycles earlier, so it does not
count as the quickest. The rule is applied as each codeword comes out, so a growing stream stops
the run before the memories collide.

Results
-------

On 07179dd each kind fails on its own, in both simulators, with the same latencies. The
messages below are Verilator's (the simulator counts the cycle one lower)::

    BENCH FAIL: idle 1, 2, 3: latency 501 to 542 by codeword 7 of the stream, more than 40 apart
      (latencies 501 503 504 516 523 529 542) (cycle 2722, test spacing)
    BENCH FAIL: spacing 257: latency 501 to 546 by codeword 9 of the stream, more than 40 apart
      (latencies 501 501 504 511 518 525 532 539 546) (cycle 3234, test spacing)
    BENCH FAIL: idle after every fourth: latency 500 to 546 by codeword 33 of the stream, more than
      40 apart (latencies 500 500 500 501 500 500 500 501 504 504 504 504 511 ... 539 546)
      (cycle 9378, test spacing)

The whole run stops at the first of these. The other eleven runs pass there with the patched
bench, in Verilator and in the simulator, and so do the four-state ``xcheck`` and random-start
runs. With the check turned off in a scratch copy of the
bench, the constant-spacing streams on 07179dd went past the 40 cycles at every spacing from
257 to 302 cycles and at 304, between codeword 6 and codeword 20 of the stream, and reached up
to 735 cycles by codeword 20. At 303 and from 305 to 320 they stayed within 2 cycles over their
20 codewords. In longer scratch streams the old RTL also fell behind at 304 from two of the
eight start phases, after 8 codewords, and at 306 after 32, so the fault was not confined to
spacings below about 303.

On the merge of ca02a02 (f497b51) the run passes in both simulators. Every latency is at most
565 cycles:

==========================  ===============================  ==================================
Stream                      Latency (cycles)                 Spread, last codeword left out
==========================  ===============================  ==================================
idle 1, 2, 3                501 to 504                       3
spacing S, 257 to 320       S + 244 to S + 245               1 or less
last codeword of a stream   484 to 491                       (a codeword alone)
idle after every fourth     500 to 502                       2
==========================  ===============================  ==================================

In scratch copies with 64 codewords in each constant-spacing stream and the start-phase offset
set to each of its eight values in turn, the same RTL passed all 512 streams, with at most one
cycle of spread and at most 565 cycles.

Run times
---------

Verilator, ``tools/run_bench.sh verilator`` with the bench of 75803b8, on 07179dd's RTL and on
the merge f497b51, on a machine shared with other runs:

=========================  ========  ========
Run                        07179dd   f497b51
=========================  ========  ========
test=workload,seed=1       1.23 s    1.31 s
test=latency,seed=2        0.25 s    0.23 s
test=partial,seed=3        0.62 s    0.54 s
test=idle,seed=4           0.15 s    0.14 s
test=pattern,seed=5        0.40 s    0.38 s
test=resets,seed=6         0.40 s    0.41 s
test=resets,seed=7         0.48 s    0.42 s
test=axi,seed=8            0.49 s    0.46 s
test=framing,seed=9        0.19 s    0.21 s
test=first,seed=10         0.17 s    0.17 s
test=saturation,seed=12    0.31 s    0.40 s
test=spacing,seed=13       0.07 s    10.60 s
total                      4.76 s    15.28 s
=========================  ========  ========

On 07179dd the spacing run fails at its first stream and every other run passes. On f497b51
every run passes. The spacing run simulates 443,853 cycles, most of them in the 64
constant-spacing streams, and took 10.6 to 16.1 s over six runs of its binary as the machine's
load changed, so the twelve runs take 15 to 21 s against sign-off's 40 s, and the spacing run is
about two thirds of that. Sign-off's design and bench checks (``--only design,bench``) on 75803b8
passed all twelve runs in 93 s with their build, and their logs give 12.5 s for the spacing run
and 17.7 s for the twelve. Building the bench takes about 10 minutes with the bench script. In the
simulator (four-state, four threads) all twelve runs and the four-state ``xcheck`` and
random-start runs pass on f497b51, the spacing run in about 7 s with its compile.

Not run
-------

The spacing run was not run on a netlist, or by sign-off's gate-level, coverage and mutant
checks. It was run only at the block's two blocks per cycle, except for one pass of the run in
the simulator at eight (a scratch copy of the RTL), which passed with latencies of 468 to 548
cycles. Spacings above 320 cycles and streams that mix spacings were not sent.
