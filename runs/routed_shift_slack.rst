Shift slack after routing
=========================

Hold at FF in scan shift has been the block's tightest sign-off margin in every release, yet
after the shift hold repair on the placed layout (``11_shift_hold``) the flow timed shift only
inside the clock-leaf stage, at FF, for hold. Detailed routing and the leakage recovery read the
functional constraints alone, and the routed results check read only their summaries. The
clock-leaf stage floored shift hold at whatever slack it started from, so a routed layout with
negative shift hold went through every landing check and showed only in the full sign-off.

Change
------

Each routed stage (``13_detail_route``, ``13_1_clock_leaves``, ``14_recover_power``) now gets a
shift summary, ``STAGE_shift.summary.rpt``, in the form of the functional one: setup and hold,
worst and total negative slack, at SS and FF. ``flow/routed_shift_timing.tcl`` times it in a
session of its own, on the stage's database and the parasitics that the stage extracted, with
both corners loaded and the shift constraints read once the parasitics are in, as the final
timing does. The stages themselves are not touched, and ``make route`` builds the summaries
(about 7 s each at four threads).

``make check_flow_results`` now reads the reports folder and fails on negative shift setup or
hold at any of the three stages unless ``signoff/pending`` lists ``flow_shift_setup`` or
``flow_shift_hold``, as it treats functional slack. A shift summary that is missing, lacks a
figure or holds a value that is not a finite number fails the check.

The clock-leaf stage keeps its starting shift hold as the floor, but never a floor below zero,
and it stops at once where routing has already taken shift hold negative. We kept the start as
the floor rather than zero itself because a zero floor would let the stage spend the 7 to 8 ps
that sign-off needs, and would have changed the layout on every build. The shift hold repair's
10 ps margin is no floor here either, since routing leaves the stage about 3 ps under it and
every move would then be refused.

Results
-------

Built with ``make route LAYOUT_THREADS=4 SYNTH_THREADS=4`` and ``make final`` at commit
f2c3a87. The shift sessions were run again at cfe375f, whose flow scripts are the same, and
gave the same summaries.

=======================  ============  ============  ===========  ===========
Stage, shift mode        Setup SS      Setup FF      Hold SS      Hold FF
=======================  ============  ============  ===========  ===========
``13_detail_route``      +4,804.5 ps   +4,889.0 ps   +27.5 ps     +7.0 ps
``13_1_clock_leaves``    +4,801.9 ps   +4,887.9 ps   +26.7 ps     +8.1 ps
``14_recover_power``     +4,801.9 ps   +4,887.9 ps   +26.7 ps     +8.1 ps
Final timing             +4,801.9 ps   +4,887.9 ps   +26.7 ps     +8.1 ps
=======================  ============  ============  ===========  ===========

Shift setup is bound by a lockup latch, open while ``clk`` is low, into the APP file
(``scan_lockup_53``), which has half the 10 ns period. Shift hold at FF after routing is bound by
``u_output.pcs_data[27]`` into ``u_output.decision_buffer[14][13]``, and after the clock-leaf
stage by ``scan_in[4]`` into ``u_mapper.input_app[68]``. The stage's own log read 7.02 ps before
its moves and 8.51 ps after them. The fresh session reads 8.1 ps after them because it picks the
port reference register again from the moved leaves' arrivals, where the stage kept the one it
picked before moving them. Sign-off picks its register one corner at a time, so its figure can
differ again.

The layout did not change. Every database, DEF, netlist and SPEF of the routed stages has the
same sha256 as the build of 07179dd, the commit before this work:

=====================================  ====================
File                                   sha256, both builds
=====================================  ====================
``13_detail_route.odb``                59da8637...
``13_detail_route.def``                c42307a0...
``13_1_clock_leaves.odb``              65b7cd90...
``14_recover_power.odb``               8cf01fc2...
``14_recover_power.def``               a9262c40...
=====================================  ====================

Only the clock-leaf stage ran again, as its script changed (173 s). It started at +7.02 ps, so
its floor stayed where it was, and it moved the same 1,235 leaves. The leakage recovery did not
run again because its input was byte for byte the same.

Bad cases
---------

Each case of ``make check_flow_results_shift_bad`` is the clean set of routed summaries in
``tests/cases/routed_summaries`` with one edit, and must fail with its own message.

::

  FAIL  flow_shift_hold: shift hold WNS -2.6 ps (slow/fast: 13_detail_route 27.5/-2.6, ...)
  FAIL  flow_shift_setup: shift setup WNS -15.0 ps (slow/fast: ..., 14_recover_power -15.0/4887.9)
  .../13_1_clock_leaves_shift.summary.rpt is missing: the flow did not reach that stage or its timing
  .../14_recover_power_shift.summary.rpt: cannot read the line 'fast_hold_wns_ps nan'

``make check_flow_results_bad`` passes the clean set, then fails on it with the committed
summary of three router markers in place of detailed routing's. The shift hold case passes as
OPEN once a pending file lists ``flow_shift_hold``. ``make check_clock_leaves_bad`` runs the
clock-leaf stage in a folder of its own on the routed database, with 100 ps of shift hold
uncertainty. It stopped in 23 s with ``shift hold slack -84.98 ps at FF starts negative`` and
wrote no database.

Not checked
-----------

Sign-off was not run, so its shift slack on this layout is not known. The flow ran at four
threads only, while CI runs it at eight. The clock-leaf stage still floors functional hold at
its start, however low, and the functional check reads that hold only after the leakage
recovery. ECO 1's make include still calls the check with one summary file, which it no longer
takes. That include is out of the build and was left as it is.
