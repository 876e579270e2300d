Clock gates for the transmit capture's readers
==============================================

Release 1.3 gave the transmit capture a seek reader and a run reader. Both sit on the ungated
root of ``clk`` with the rest of the capture, so their registers took every edge whether or not a
reader moved. On release 1.3's layout ``make check_power`` gave 36.576 mW of standard-cell power
at full load, 0.01 mW over release 1.1's bound, release 1.0's 36.566 mW (``release_full_load`` in
``signoff/pending``), and 3.504 mW at idle, 0.50 mW more than release 1.1, most of it internal
power of the new flops.

Change
------

We put the readers' registers behind four clock gates in ``icd_tx_capture``, each through
``icd_clock_gate``, forced open in reset and by ``scan_en`` like the canceller's gate. An enable
is the OR of the cycles in which its group can change, computed in the same cycle from the
readers' own signals, as the holding gate's is. The capture takes ``scan_en`` as a new input,
and its ports to the canceller and control are unchanged.

======================  =================================================  ===================================================
Gate                    Registers (flops in the netlist)                   Enable, besides reset
======================  =================================================  ===================================================
``u_seek_gate``         target and its valid bit, seek cursor, seek        ``seek``, ``accept``, ``take``
                        window (220)
``u_seek_queue_gate``   seek queue, read word, in-flight bit, queue        ``seek``, ``seek_in_flight``, phase 3 with the queue
                        count (85)                                         not full
``u_run_gate``          run cursor, echo window, run length (205)          ``take``, ``echo_advance``
``u_run_queue_gate``    run queue, read word, in-flight bit, queue         ``take``, ``run_pop``, ``run_in_flight``, phase 2
                        count (85)                                         with the queue not full
======================  =================================================  ===================================================

The seek gates take ``seek``, which covers every jump and step, rather than the step itself,
whose distance test is a subtraction deeper. They then also open in the few cycles in which a seek
waits for its queue after a jump. The idle counter, which counts every cycle until it saturates, and ``taken``
stay on the root. The capture then has 49 flops on the root, the port registers, packer, fill
count and those two, against 644 before.

The RTL change was built in a scratch clone on top of b31281e, with ``scan_en`` tied low in the
canceller's unit bench, and that commit is not in this repository. ``readers_clock_gate.patch``
beside this record holds its ``rtl/`` part, which applies to b31281e's ``rtl/``. It is not in
``rtl/`` of the release, and the runs table names its rows' commit as none.

Checks
------

The enables were checked on release 1.3's own RTL first. A copy of ``icd_tx_capture`` with a
monitor counted, in every run of the top-level bench in the project simulator, each edge at which a
group changed while its enable had been low in the cycle before. The count was 0 for every gate in
all twelve runs. The enables were open for this share of the cycles after reset:

==============  ======  ===========  =====  ==========
Run             Seek    Seek queue   Run    Run queue
==============  ======  ===========  =====  ==========
workload        15.4%   15.8%        96.0%  72.4%
partial         14.7%   15.8%        0.0%   0.0%
idle            0.5%    0.6%         3.2%   1.7%
==============  ======  ===========  =====  ==========

At full load the run reader streams in almost every cycle, so its gates save little there. The
saving at full load comes from the seek reader, which moves about 36 pairs a codeword.

With that change the canceller's unit bench passed at seeds 1, 2 and 3, the twelve top-level
bench runs passed in the project simulator and in Verilator, and the four-state run and the random
start run of ``tools/run_bench.sh xcheck`` passed. The equivalence checker proved the routed netlist
(``14_recover_power.v``) equal to the RTL in 29 s (``tools/equivalence.sh``, run by hand for the
reason given below).

Layout
------

``make final`` at four threads took 19 minutes. ``make check_flow_results`` and
``make check_clocks`` passed.

=====================================  =====================  =====================
Flow figure                            Release 1.3            Gated readers
=====================================  =====================  =====================
Synthesized cells, registers           107,604, 25,496        106,197, 25,496
Routed cells, standard-cell area       126,963, 20,337.9 um2  125,633, 20,236.0 um2
Utilization                            61.2%                  61.0%
Setup at SS (flow)                     +10.0 ps               +10.0 ps
Hold at FF, functional (flow)          +10.0 ps               +10.1 ps
Hold at FF, shift, routed              +4.2 ps                +5.3 ps
Router markers, antennas               0, 0                   0, 0
``clk`` insertion and skew at SS       325.1, 43.1 ps         315.4, 36.9 ps
Slew and load violations (final)       0                      18
=====================================  =====================  =====================

``make check_power`` on this layout (power model 37 minutes, the workload's activity run 30) and
``scripts/check_release.py`` on its routed DEF and power summary:

::

    PASS idle_ratio slow 7.0% limit 12%
    PASS partial_ratio slow 37.7% limit 60%
    OPEN routed_cells 125633 limit 118000
    PASS idle_ratio slow 7.03% limit 10%
    PASS full_load slow 36.258 mW limit 36.566 mW

Standard-cell power at SS in mW, with release 1.3 from its own ``make check_power``:

=========================================  ============================  ============================
Load                                       Release 1.3                   Gated readers
=========================================  ============================  ============================
Full load (internal, switching, leakage)   36.576 (20.64, 14.81, 1.13)   36.258 (20.31, 14.80, 1.15)
Partial load                               14.576                        13.684
Idle (internal, switching, leakage)        3.504 (1.51, 0.51, 1.49)      2.550 (0.71, 0.30, 1.54)
Idle ratio                                 9.58%                         7.03%
Partial ratio                              39.9%                         37.7%
Macros, full load (estimate)               95.09                         95.09
=========================================  ============================  ============================

Full load falls by 0.32 mW, almost all internal power, and meets release 1.1's bound with 0.31 mW
to spare. Idle falls by 0.95 mW, below release 1.1's 3.007 mW. Leakage rises by 0.01 mW at full load
and 0.06 mW at idle with the changed layout. The routed cell count stays open, as on release 1.3.

Sign-off's ``--only slack,electrical`` on this layout passed slack (setup +9.3 ps, hold +5.1 ps,
against +2.6 and +3.75 ps on release 1.3) and failed electrical:

::

    fail slew/func/SS: 18 pins over; worst u_decoder.g_check[30].u_check_node.delta[10]$_DFF_P_/SE 0.3225 ns (at most 0.32)
    fail slew/shift/SS: 18 pins over; ...

These are the ``SE`` pins of 18 decoder flops on one branch of the ``scan_en`` tree, driven by
an ``INVx1`` (``rebuffer31``) with 17 loads and 21 fF, and ``final_timing`` lists the same 18
pins. The flow repairs the test ports' trees at the repair and global-route stages, and this
branch passed there on estimated wires. The routed stages do not repair it again, so it was a
few picoseconds over on the extracted wires. The gates did not cause it, since they add only
four ``scan_en`` loads in the capture, but their netlist gave another placement where release
1.3's happened to meet the limit. A routed-stage repair of the ``scan_en`` tree, or a larger
driver on that branch, should clear it. It was not tried.

Not run
-------

No whole sign-off ran, nor ``check_slvt``, ``check_scan``, the scan shift simulation, the gate-level
bench or ``power_breakdown``. ``tests/cases/tx_capture_one_reader.patch``, the input of
``make check_spacing_bad``, no longer applies to the gated capture (one hunk of four fails), so that
bad case needs the patch made again if the change goes into ``rtl/``. The plan's section on
clock gating also still says the transmit capture sits on the ungated root.

After the layout, a ``make check_equivalence`` without ``LAYOUT_THREADS=4`` found the flow's
sums changed by the thread count and began the layout again at eight threads. We stopped it at
the repair stage. It had rewritten the databases of stages 1 to 9 but none of the routed ones,
``final.*`` or the reports above, so the equivalence check ran by hand on the routed netlist, and
``check_release`` ran as the plain script.

Afterwards
----------

Release 1.4 takes this change into ``rtl/`` (292f4a0). The slew miss came from the leakage
recovery, which had moved ``rebuffer31`` from SLVT to RVT, and the recovery now sends such moves
back (``release_1_4.rst``).
