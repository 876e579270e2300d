Scan order after the clock tree
===============================

Release 1.0 stitched its 16 chains after global placement, by location alone. The census of
its routed layout (run record "Census of hold buffers and inverters after QN on release 1.0")
found 3,271 of its 8,490 hold buffers on scan inputs, and skew as their whole cause: 2,978 of
the 2,979 buffered hops between flops ran between two clock leaf nets, with about 20 ps of skew
in the median, while a hop with no skew meets the shift hold margin on any wire. Release 1.0's
hops crossed a leaf net 18,429 times in 25,158.

Change
------

The chains are now stitched behind the clock tree, in a stage of their own
(``9_scan_stitch``, ``flow/scan/stitch.tcl``). Detailed placement and the tree move up one
stage each (``7_detail_place``, ``8_cts``), and repair reads the stitched layout. Each chain
keeps release 1.0's flops, in columns of equal count from west to east with the ``axi_clk``
flops on the last chain, so the 15 ``clk`` chains stay within one flop of each other. Inside a
chain, the flops of one clock leaf net form a group, and the groups follow each other along
release 1.0's serpentine, each at the median place of its flops. Inside a group each hop runs
from the later to the earlier clock arrival, taken at FF in shift with the tree as built. A
group lies under one clock gate, so a chain leaves a gate domain only between groups.

After stitching, the stage times every hop as the shift hold repair does (FF, shift
constraints with their 8 ps uncertainty, placement parasitics) and gives each hop under the
flow's 10 ps margin a lockup latch. The latch is a ``DLLx1`` of the launching flop's threshold,
found in the libraries by name, transparent while the launching clock is low, on the launching
flop's own leaf net and placed beside it. Only this stage instantiates latches. They stay on
the dont_use lists of every repair, and the stage marks them dont_touch. The chain report
(``build/flow/scan_chains.txt``) lists each latch in front of the flop that it feeds, the
floorplan check follows the chains through them and checks each latch's clock, and sign-off's
logic check allows them by name (``scan_lockup_*``). The scan ports get their buffers in this
stage, after stitching. The shift hold repair is unchanged (margin 10 ps) and repairs what
remains, which is mainly the first flop of each chain.

Results
-------

Before is release 1.0's rebuild (commit bd85f98, ``make flow LAYOUT_THREADS=8``, the folder of
that rebuild). After is this change (commit b453200, ``make flow LAYOUT_THREADS=4
SYNTH_THREADS=4`` in a build folder of its own, on the same synthesized netlist). Hold buffers
are counted by ``flow/census.tcl`` on each stage's database, and cells and slack come from the
stage summaries.

=================================================  ===============  ===============
Figure                                             Release 1.0      This change
=================================================  ===============  ===============
Hold buffers on scan inputs, ``11_shift_hold``     2,719            164
Hold buffers on flop data, ``11_shift_hold``       2,220            3,193
All hold buffers, ``11_shift_hold``                6,657            5,060
Cells, ``11_shift_hold``                           126,506          125,714
Shift hold WNS at FF, ``11_shift_hold`` (ps)       +10.0            +10.3
Functional setup WNS at SS, ``10_repair`` (ps)     +18.7            -42.8
Hold buffers on scan inputs, routed                3,271            632
Hold buffers on flop data, routed                  3,448            4,271
All hold buffers, routed                           8,490            6,713
Lockup latches                                     0                206
Routed cells                                       128,226          127,558
Chain lengths, ``clk`` chains                      1,611 to 1,612   1,611 to 1,612
Chain length, ``axi_clk`` chain                    1,007            1,007
Hops between two clock leaf nets                   18,429           2,702
Hop length, sum (um)                               69,455           144,207
Functional setup WNS at SS, routed (ps)            +10.0            +10.0
Functional hold WNS at FF, routed (ps)             +7.1             +7.1
Shift hold WNS at FF, routed (ps)                  +4.2             +10.5          
Leakage at SS after recovery (mW)                  3.417            3.445
=================================================  ===============  ===============

The routed figures are those of ``14_recover_power``. Slack comes from the stage summaries,
except the routed shift hold WNS, which we timed on each routed layout with placement
parasitics, as the shift hold repair does, since ``make flow`` reports no shift timing after
routing. The hop figures count the Manhattan distance between consecutive flops of a chain on
``9_cts.odb`` of release 1.0 and ``9_scan_stitch.odb`` of this change.

Against release 1.0, the change takes out 2,639 hold buffers on scan inputs, but routed cells
fall by only 668. All hold buffers fall by 1,777, since the functional hold repair pads 823 more
flop data inputs, the latches add 206, and the other cells grow by 903, most of them from the
harder setup repair described below. Release 1.1's budget of 118,000 routed cells is still
9,558 away.

The stitch stage found 206 of 25,158 hops under the margin and gave each a latch, after which no
hop was under it; its log reads ``Scan hops under the 10.0 ps hold margin with the latches: 0``.
Each latch's own hold check, from the launching flop on the same leaf net, met the margin. The
latches sit in chains 0 to 14 (4 to 21 a chain); the ``axi_clk`` chain needs none.

What it cost
------------

Ordering inside a group by clock arrival scatters the hops. The hops between flops add up to
144,207 um of Manhattan length against 69,455 um in release 1.0 (5.7 against 2.8 um a hop),
since a group's arrival order follows its leaf net's branches rather than rows. Inside a group
the clock arrivals at FF spread by 1.9 ps in the median of the 1,355 groups (4.9 ps at the 90th
percentile, 10.8 ps at most), small against the 25 ps or so that a hop with no skew keeps. An
order by location inside each group would very likely keep hold and save most of that wire, but
the plan asks for arrival order and we did not try another.

Setup repair behind the tree had more to do. On the same layout, stitching took the functional
setup TNS at SS from -3,430 ps (``8_cts.odb``, chains open) to -22,240 ps (``9_scan_stitch.odb``)
and the failing ends from 249 to 1,014, through the scan inputs' load on every QN. Release 1.0
entered its repair at a similar -23,454 ps, but its setup repair closed at +18.7 ps, while this
one ended at -42.8 ps after resizing 66,098 cells (22,151 in release 1.0), and left more fast
cells behind it (20,986 SLVT cells entering the leakage recovery, against 18,751). The functional hold repair then padded more flop data inputs (3,193 buffers at
``11_shift_hold`` against 2,220), which eats about 1,000 of the scan buffers saved. Global
routing's repair closed setup again (+13.2 ps against +12.9). We did not settle how much of the
harder repair comes from the longer hops and how much from a placement that was detailed
without the scan nets.

The functional hold repair still pads some scan inputs: 164 buffers at ``11_shift_hold`` and
632 after routing, against 0 hops under the margin at stitching. We take the cause to be that
repair after stitching moves and resizes flops and that global routing times other parasitics.
On the routed layout 535 of these 551 hops meet the margin again without their buffers (the
census calls them above the margin).

Checks
------

Each check ran in the build of this change on its routed layout (commit b453200).

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
``make check_scan``                PASS: 16 chains, 25,174 flops and 206 lockup latches
                                   flushed through the routed netlist from two random starts
                                   (build 270 s)
``make check_scan_bad``            fails as it must on both cases: chain 3 with one flop
                                   skipped behaves as 1,610 flops long, and chain 0 with its
                                   first latch clocked from a constant never passes the
                                   pattern, each time on that chain alone
``make check_floorplan``           PASS on ``9_scan_stitch.odb``: every target, the chains
                                   followed through their latches
``make check_floorplan_bad``       fails as it must (``fe_valid`` on the east edge)
``make check_flow_results``        PASS: setup +10.0 ps, hold +7.1 ps, no router marker, no
                                   antenna violation
``make census``                    ran, figures above
=================================  ==========================================================

Not done or not checked
-----------------------

- Sign-off was not run on this layout, so hold at FF in shift, setup and hold in both modes
  with extraction, the logic check's new ``[[allow]]`` entry for the latches, gate-level
  simulation, clocks, electrical limits and power are unchecked. Only the early sign-off that
  CI now runs on ``9_scan_stitch.def`` was run (``signoff run --early``, 13 minutes on four
  cores): placement, exceptions, constrained and sdc passed, SIGNOFF PARTIAL.
- ``make check_clocks``, ``make check_equivalence``, ``make check_slvt`` and the power runs were
  not run. Insertion delay and skew with the latches on the leaf nets are therefore unmeasured,
  as is the leakage share of the 206 latches at idle.
- The functional hold repair still pads 632 scan inputs after routing (above), because it
  times the scan input in functional mode, after repair has moved the flops. The stitch stage
  checks the hops in shift only.
- The setup repair behind the tree ended at -42.8 ps in ``10_repair`` (release 1.0: +18.7 ps),
  which global routing recovered; its cause is not settled (see above).
- An order by location inside each leaf group, which would likely save most of the added scan
  wire, was not tried.
- While the run was being checked, a ``make check_slvt`` without ``LAYOUT_THREADS=4`` found
  every stage sum changed and rebuilt stages 1 to 13 at eight threads in this build folder, over
  the four cores that the run was given, and was stopped in ``14_recover_power``. The rebuilt
  stages gave the same summaries and hold buffer counts to the digit as the four-thread run
  (for example 125,714 cells at ``11_shift_hold`` and 127,558 at ``13_detail_route``), so the
  folder now holds those stages from that rebuild beside the four-thread
  ``14_recover_power``. ``make check_scan`` on that netlist with the rebuild's chain report
  passed again from both starts. ``make check_slvt`` itself was not completed.
