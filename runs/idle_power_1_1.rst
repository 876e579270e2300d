Idle power of release 1.1
=========================

Release 1.0 drew 4.16 of 36.57 mW at idle (11.4%), and its breakdown (``idle_power_breakdown.rst``)
put about half of it on the ungated roots: 692 ``clk`` flops in the transmit capture, control and
arrival, 107 ``axi_clk`` flops, 78 root buffers and the seven memories clocked from the root. The
gated trees' last level, mostly SLVT, leaked about 0.4 mW more while closed. Release 1.1 takes
these out at their cause, in two changes.

The RTL change (commit a23ee5e) leaves on the root only what must see every edge: both reset
synchronizers, the time base, every root-gate enable register, the front-end port registers with
the holding stage's valid and marker bits, the transmit capture and the AXI slave. The other
control registers go behind one control gate, opened from the OR of every unit's request a cycle
ahead. The holding stage's 64 data bits go behind a gate enabled directly by the port registers'
valid (review case R1 of release 1.1). Each of the four channel LLR memories and the two FFE
history memories gets a gate of its own, opened a cycle before its first access. The clock tree
stage (``13_1_clock_leaves``, ``clock_leaves.rst``) then moves the gated trees' leaves from SLVT to
LVT one at a time on the routed layout.

Figures
-------

Both columns are ``make power`` at SS on a finished layout, with the bench's full, partial and
idle runs. Release 1.0 is the layout of 2e22668 (``runs/reports/power_summary.rpt`` before this
release). Release 1.1 is the candidate of commit 74516bb, whose ``make power``, ``make check_power`` and
``make power_breakdown`` ran in its own build; the release commit rebuilds the same layout. Power in mW:

=================================  ===========  ===========
Figure                             Release 1.0  Release 1.1
=================================  ===========  ===========
Full load, standard cells          36.566       36.272
Partial load, standard cells       14.983       14.653
Idle, standard cells               4.161        3.007
Idle ratio (limits 12%, 10%)       11.4%        8.3%
Partial ratio (limit 60%)          41.0%        40.4%
Macros, full load (estimate)       117.47       95.10
Macros, idle (estimate)            49.42        5.84
Flops on the ``clk`` root          692          425
``clk`` root buffers               78           46
Ungated ``clk`` root at idle       1.927        1.187
Gated tree leaves, SLVT / LVT      1,294 / 16   6 / 1,242
Leakage at idle                    1.761        1.501
=================================  ===========  ===========

The ungated root's figure is its buffers and flops together (0.581 and 0.606 mW on release
1.1). Every new gate is closed through the whole idle run and open while its unit works:

======================================  ===================  ===================
Gate                                    Open at idle         Open at full load
======================================  ===================  ===================
``u_control.u_control_gate``            0.00                 1.00
``u_arrival.u_hold_gate``               0.00                 0.99
``u_control.g_llr_store_gate[0..3]``    0.00                 0.24 each
``u_control.g_ffe_store_gate[0..1]``    0.00                 0.99 each
======================================  ===================  ===================

The open share is the gate output's toggle rate over its clock's. At full load some unit always
has a request, so the control gate stays open, and each LLR memory's gate opens about a quarter
of the time.

What is left at idle
--------------------

Of the 3.007 mW, the ungated ``clk`` root takes 1.187 mW (its 361 transmit capture flops alone
0.489 mW, which must run at idle), the logic's leakage 0.98 mW (0.60 mW of it in 7,449 SLVT
cells), the closed gated trees and their flops 0.47 mW, and the ``axi_clk`` root 0.16 mW. The
idle ratio is 1.7 points under release 1.1's own target, so no further lever was taken.

What was not run
----------------

The power figures leave out glitches, since the activity comes from a simulation without cell
delays, and the memories' power comes from their typical views alone and is an estimate. The
partial run's ratio moved little because the canceller and pass two, which it leaves idle, were
already behind their own gates in release 1.0.
