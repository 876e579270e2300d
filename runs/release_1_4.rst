Release 1.4: writes cut by axi_rst_n, and the full-load power bound met again
=============================================================================

Release 1.3 left two misses. Its AXI write port carried out a write at the edge after ready rose
from the port registers' sample at that edge, whatever the valids were in it, so a write that
``axi_rst_n`` cut before its ready took the address and data that the master drove in reset. And
its full-load standard-cell power at SS, 36.576 mW, was 0.01 mW over release 1.1's own bound of
release 1.0's 36.566 mW, since the transmit capture's two readers sat on the ungated clock.

Write port
----------

8bc5400 qualified ``write_now`` with the registered ``aw_valid`` and ``w_valid``. The axi run
then stopped at its watchdog: the locked bench's master keeps a write's valids high for one
``axi_clk`` edge past some handshakes and then drops them, the slave raised ready over a sample
without valids, dropped that transfer and kept the channel busy until the next ``axi_rst_n``. A
monitor in the project simulator showed ready high over an empty sample at 717 ns with no reset.
edcd230 frees the channel on such a dropped transfer, with no response. With both, all twelve
runs of the bench pass in the simulator. The new test is in ``axi_reset_bench.rst``.

Layout, first build
-------------------

We took the readers' clock gates of ``readers_clock_gate.rst`` into ``rtl/`` (292f4a0), with the
spacing run's bad case remade for the new port list, and mended the cause of that attempt's slew
miss. The 18 ``scan_en`` pins were over the limit because the leakage recovery had moved the
inverter that drives them, ``rebuffer31``, from SLVT to RVT: the ``scan_en`` tree is constant in
both timing modes, so it has no slack to stop such a move. The recovery now sends back every
moved cell that drives a pin over its slew or load limit, timed with the test ports out of case
analysis, and ``make check_flow_results`` fails on a pin still over (1ee0043). Run on that
attempt's routed database in a scratch folder, the step sent ``rebuffer31`` back to SLVT and left
no pin over::

    Leakage recovery: 1 cells back for slew and load limits, 0 pins still over, 472 s

``make final`` from the RTL at eight threads then built a layout with no pin over its limits and
0 router markers. ``signoff run --only slack,electrical`` passed (setup +12.9 ps, hold +3.5 ps),
and the whole ``signoff run --record`` on the same build gave SIGNOFF PASS, 28 passed, and wrote
the block's rows of ``signoff.csv``. But ``make check_power`` gave 36.805 mW at full load, over
the bound, although the gated readers' attempt had given 36.258 mW on almost the same netlist.

``make power_breakdown`` on both layouts, on their own activity:

=================================  ==================  ==================
Full load at SS (mW)               Gated readers       First build
=================================  ==================  ==================
Clock buffers and gates            7.257 (2.923 int)   7.796 (3.337 int)
Flops                              13.069              13.002
Other logic, hold buffers, QN      15.932              16.006
=================================  ==================  ==================

The difference is the clock tree. Both trees have about 1,660 buffers on ``clk``, but on the
first build the tree builder sized 563 of them BUFx12f and 84 BUFx16f, against 421 and 50 in the
attempt, for the same leaves' loads. That spread is the builder's, not the RTL's, so a second
layout of the same netlist could as well land on either side of the bound.

Trunk buffers at LVT
--------------------

The breakdown also showed where a lasting saving lies. The clock-leaf stage moves the gated
trees' leaves to LVT, but the buffers between each gate and its leaves stayed SLVT: 453 of them,
most of the 544 SLVT cells of the clock network. At SS an SLVT buffer's internal energy for an
edge is about 1.4 times that of its LVT twin (BUFx12f: 1.205 against 0.848 in the first entry of
the libraries' rise power tables), and insertion had 57 ps left under the specification's 380.
The stage now moves those trunk buffers too, one at a time, most internal power first, under the
leaves' bounds (1095c53). A trunk move shifts every sink below it by about the same amount, so the
stage moves the latencies below by the change at one sink, and the full timing that follows
measures every sink again and sends back the moves above a failing path's end.

::

    Clock trunks one at a time: 453 tried, 423 moved to LVT, refused by setup 21, hold 6, shift hold 0, clocks 3, no LVT twin 0, 133 s
    Clock leaves, full timing round 1: setup 10.88 ps, hold 9.05 ps func, 6.02 ps shift, 5 moves back
    Clock leaves: insertion/skew after  clk slow 333.2/43.8, clk fast 204.2/28.7, axi_clk slow 220.3/20.8, axi_clk fast 130.1/8.7

The stage rebuilds only the routed stages from the clock leaves on; placement and routing stay,
and only thresholds change, so the first build's activity still applies. On it the power
breakdown of the new layout gave 36.285 mW at full load (20.290 internal, 15.087 switching, 0.908
leakage) and 2.260 mW at idle, against 36.804 and 2.451 mW. ``signoff run --only
slack,electrical`` passed, with setup +7.2 ps (an FFE history macro's read data to the redetect
unit at SS) and hold +2.4 ps (``scan_in[8]`` to a mapper flop in shift at FF).

The record in ``signoff.csv`` is the first build's. The stage changes no cell, wire or count that
the record holds, and sign-off's power and slack lie within the record's 2% of it.

Release runs
------------

``make signoff`` on a clean clone of the release commit 1daf5e0, with ``build/`` a link to an
empty folder and an empty ``HOME``, eight layout threads and eight sign-off jobs, alone on the
machine. The final DEF, GDS, netlist, SPEF, LEF and slow Liberty view, the routed DEF of the
leakage recovery and the synthesized netlist have the same SHA-256 as the working build's. Every
own check passed. ``check_release``::

    OPEN routed_cells 126659 limit 118000
    PASS idle_ratio slow 6.23% limit 10%
    PASS full_load slow 36.285 mW limit 36.566 mW

and its own whole sign-off run::

    PASS  mutants      2 of 2 items passed, 3110 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole of ``make signoff`` took 97 minutes (5,804 s), its checks after the layout 80. Then
``signoff run --release`` on the same build, beside a CI dry run::

    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==============  ==============  ==============
Standard cells at SS (mW)              Release 1.3     First build     Release 1.4
=====================================  ==============  ==============  ==============
Full load (internal, switching, leak)  36.576          36.805          36.285 (20.29,
                                                                       15.09, 0.91)
Partial load                           14.576          13.854          13.509
Idle                                   3.504           2.451           2.260
=====================================  ==============  ==============  ==============

Sign-off in that run: setup +7.2 ps at SS (``u_ffe_store_0``'s read data to
``u_redetect.load_llr[23]``), hold +2.4 ps in shift at FF (``scan_in[8]`` to
``u_mapper.input_app[194]``) and +8.0 ps in the functional mode at FF; IR drop VDD 1.58% (9.95 mV)
and VSS 1.43%; coverage 99.8% of lines and 99.2% of branches, against 99.4% on release 1.3 (two of the four
branches not taken lie in the transmit capture's reader registers: the last else of the run
reader's cursor, which the run gate now clocks only for a take-over or an advance, so it can no
longer be reached, and the request-time side of the target's select, which was not looked into);
mutants 28 of 30 and 16 of 20 in control,
survivors 4, 24, 96, 99, 100 and 106; gate-level 24 of 24; sign-off's power 161.52 mW with the
macros. Its clock skew figure is 56.2 ps, against 45.8 ps on the first build; its clocks check,
which judges clock slew and the skew at the port registers, passed. ``make check_clocks``, which
takes the mean of each register's early and late arrival, gives 43.8 ps on ``clk`` at SS.

Not run
-------

No plain whole run was repeated on the working build after the trunk stage; the record stays that
of the first build, and the release run compared its figures with it. CI dry runs passed 27 of 27 steps on
clean clones of 25431ec, before the trunk stage, and of 70bb9cb, the release commit with its
documents. The hand-off views were not read back in another timer, and no timed simulation of the
netlist was run.
