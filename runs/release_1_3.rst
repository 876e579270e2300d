Release 1.3: the transmit capture's second reader, and the RESCUED counter in the RTL
=====================================================================================

Release 1.1's canceller kept pace with codewords exactly 256 cycles apart, but not with
codewords a few cycles farther apart. A run launches in frame phase 7 once the echo window of
its start time is ready, and with one reader in the transmit capture that window was ready
during a run only when the next start time was exactly 256 cycles after the current one. At any
other spacing the cursor could seek only after the run's last tap, so the next run launched one
or two frames late. The canceller is busy 256 of every 256 cycles at the rated rate, so it never
won those cycles back: at spacings from 257 to about 302 cycles latency grew by 7 to 13 cycles a
codeword, and in the end the arrival unit wrote a codeword's channel LLRs into the slot that a
delayed pass-one load was still reading.

We gave the capture a second reader of the transmit history (ca02a02). The seek reader reads in
phase 3, finds the next start time and holds its 33-pair window with three words behind it while
a run streams; the run reader, reading in phase 2 as before, takes that window and queue over at
the run boundary. The canceller's interface did not change. Because this changes logic all
through the capture, the release is a new layout from the RTL rather than an ECO, and the
``RESCUED`` counter and ``STATUS.REVISION``, which ECO 1 had patched into release 1.1's
database, went into ``rtl/`` at the same time (bb172a7).

Latency before and after
------------------------

A local copy of the bench's workload, with a given number of idle cycles after each codeword
and every codeword needing pass two, on the RTL before (07179dd) and after (ca02a02), in the
project simulator: 152 codewords in the first row and 40 in the others. The copy is not
committed; the committed test is the spacing run (``throughput_bench.rst``). Latency is from the
last pair to ``pcs_last``, lowest and highest over the run.

==================================  ==============================  ==========================
Idle cycles after each codeword     07179dd                         ca02a02
==================================  ==============================  ==========================
1, 2, 3 in turn (152 codewords)     stops at 7,553 ns, read and     501 to 504
                                    write at address 1 of
                                    ``u_llr_store_1``
1                                   502 to 760                      488 to 502
8                                   509 to 799                      487 to 509
40                                  541 to 799                      487 to 541
80                                  487 to 581                      487 to 581
140                                 487 to 640                      487 to 640
187                                 -                               485 to 688
200                                 -                               487 to 487
one after every fourth codeword     501 to 550                      486 to 502
==================================  ==============================  ==========================

On 07179dd the latency at 1, 8 and 40 idle cycles rose by 7 or 8 cycles with every codeword from
the fourth or eighth on and was still rising at the last (at 8 idle cycles: 509, 509, 509, 511,
519, 527, ... 791, 799). The 40-codeword runs ended before a store collided. On ca02a02 the
lowest figure of each row is the last codeword, which has nothing behind it. From about 80 idle
cycles on both RTLs give the same latencies: there the next codeword's pass one is ready
before pass two of the one before and goes ahead of it, so latency follows the spacing, up to
688 cycles at about 187 idle cycles, and drops to that of a codeword alone once the spacing is
longer. That is the scheduling of the plan, not the fault, and it is why the interface gives a
bound under load of 836 cycles beside the 580 of a codeword alone.

Layout
------

``make final`` at ca02a02 built the new layout from the RTL in 16 minutes at eight threads (the
leakage recovery took 7 of them). The transmit capture grew to 5,079 cells in the picture's
count, and its label no longer fitted on the layout picture, which stopped ``make final``; the
picture script now places such a label farther out with a leader line (5a9aaa4).

=====================================  =====================  =====================
Flow figure                            Release 1.1            Release 1.3
=====================================  =====================  =====================
Synthesized cells, registers           106,182, 25,180        107,604, 25,496
Routed cells, standard-cell area       126,602, 20,164.0 um2  126,963, 20,337.9 um2
Utilization                            60.8%                  61.2%
Setup at SS (flow)                     +10.0 ps               +10.0 ps
Hold at FF, functional (flow)          +9.3 ps                +10.0 ps
Hold at FF, shift, routed              -                      +4.2 ps
Router markers, antennas               0, 0                   0, 0
``clk`` insertion and skew at SS       322.4, 28.1 ps         325.1, 43.1 ps
SLVT share                             6.7%                   6.4%
Scan chains, flops, lockup latches     16, 25,180, 233        16, 25,496, 175
=====================================  =====================  =====================

Sign-off
--------

``signoff run --only slack,electrical`` on the first layout gave setup +2.6 ps (a reset
synchronizer to the canceller's working bank at SS) and hold +3.75 ps (``scan_in[4]`` to a
mapper flop in shift at FF); both are positive, but setup is below release 1.1's +12.4 ps.

The whole run with ``--record`` on the build of ``make final`` at 6454c07 (the same layout inputs):

::

    PASS  mutants      2 of 2 items passed, 2470 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS openbill_icd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=20338 wire_length_um=1.132e+06 power_mw=161.86 period_ns=0.7407
      setup_slack_ns=0.002625 hold_slack_ns=0.00375 timed_endpoints=1.0488e+05 ...

It took 41 minutes at eight jobs beside the project's own checks. IR drop is VDD 1.85% (11.7 mV)
and VSS 1.43%; coverage 99.8% of lines and 99.4% of branches; mutants 28 of 30 and 16 of 20 in
control; gate-level 24 of 24 runs. The survivors are 4, 24, 96, 99, 100 and 105. Mutant 96, the
seek reader moving under ``echo_hold``, survived because no run sent a request in the launch
cycle of a run that waits behind a streaming one; the canceller's unit bench now does, and kills
it (``unit_benches.rst``).

Own checks on the same build: ``check_clocks`` (``clk`` 325.1 ps insertion and 43.1 ps skew at
SS, ``axi_clk`` 209.5 and 5.4 ps), ``check_slvt`` (6.4%), ``check_scan`` (16 chains, 25,496
flops, 175 lockup latches, longest 1,633), ``check_equivalence`` (proved), ``check_xstate``,
``check_memory_models``, ``check_floorplan``, ``check_feed_points``, ``check_resets_netlist`` and
``check_power`` passed. ``check_release`` failed on the full-load power:

::

    OPEN routed_cells 126963 limit 118000
    PASS idle_ratio slow 9.58% limit 10%
    FAIL full_load slow 36.576 mW limit 36.566 mW

======================================  ==============  ==============
Standard cells at SS (mW)               Release 1.1     Release 1.3
======================================  ==============  ==============
Full load (internal, switching, leak)   36.272          36.576 (20.64, 14.81, 1.13)
Partial load                            14.653          14.576
Idle (internal, switching, leakage)     3.007           3.504 (1.51, 0.51, 1.49)
======================================  ==============  ==============

Idle internal power rose by 0.41 mW and full load by 0.23 mW. The two readers hold about 300
more flops than release 1.1's capture, on the ungated clock, and their clock pins toggle every
cycle whether or not a reader moves. Gating those registers was tried after the release commit
(``readers_clock_gate.rst``): it met the bound but left 18 ``scan_en`` pins over sign-off's slew
limit, so the full-load bound stays open in ``signoff/pending``.

Release runs
------------

``make signoff`` on a clean clone of b31281e (``build/`` a link to an empty folder, empty
``HOME``) rebuilt the layout with the same final DEF and GDS, byte for byte, as the working
build, and passed every own check, with ``check_release`` reading the routed cell count and the
full-load power as open. It took 103 minutes while a CI dry run and a layout of the gated readers
shared the machine, and its own whole sign-off run was killed by the kernel's out-of-memory
killer after its ``corners`` check::

    PASS  corners      11 of 11 items passed, 1240 s
    Killed
    make signoff failed: signoff_run

``signoff run --release -j 6`` on the same build then gave SIGNOFF PASS (29 passed, the record among them) in 70 minutes. A plain whole run
that started beside it with a raised out-of-memory score was the killer's first victim again and
was not repeated, so the release run stands for the whole run of ``make signoff``.

The release run's verdict lines:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  placement    4 of 4 items passed, 250 s
    PASS  crossings    4 of 4 items passed, 283 s
    PASS  grid         7 of 7 items passed, 1020 s
    PASS  equiv        6 of 6 items passed, 1208 s
    PASS  lvs          7 of 7 items passed, 1611 s
    PASS  rtl          6 of 6 items passed, 1755 s
    PASS  bench        16 of 16 items passed, 1806 s
    PASS  coverage     3 of 3 items passed, 1859 s
    PASS  electrical   13 of 13 items passed, 2118 s
    PASS  parasitics   3 of 3 items passed, 2123 s
    PASS  slack        36 of 36 items passed, 2129 s
    PASS  corners      11 of 11 items passed, 2130 s
    PASS  power        4 of 4 items passed, 2279 s
    PASS  macros       19 of 19 items passed, 2838 s
    PASS  exceptions   3 of 3 items passed, 3138 s
    PASS  constrained  19 of 19 items passed, 3139 s
    PASS  clocks       16 of 16 items passed, 3139 s
    PASS  sdc          21 of 21 items passed, 3139 s
    PASS  ir           2 of 2 items passed, 3249 s
    PASS  routing      6 of 6 items passed, 3455 s
    PASS  drc          3 of 3 items passed, 3484 s
    PASS  gatesim      24 of 24 items passed, 3561 s
    PASS  mutants      2 of 2 items passed, 3868 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
