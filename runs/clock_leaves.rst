Leaf buffers of the gated clock trees at LVT
============================================

At idle every root clock gate is closed, so the gated trees below them draw only leakage. Their
last level is 1,310 buffers, 1,294 of them SLVT, which the clock tree stage builds from the
lowest threshold to keep the insertion delay under the specification's 380 ps. Each such buffer
leaks about 400 nW at SS, so the level leaks about 0.4 mW while it does nothing (Idle power by
clock gate, cell class and threshold, sections "Clock gates and roots" and "Classes and
thresholds"). A scratch trial on the recovered
layout moved 759 of them to LVT and took idle power from 4.119 to 3.855 mW, but its setup slack
at SS read 9.73 ps from a fresh load against the 10 ps it had seen in its own session, and it
changed clock cells inside the leakage recovery (same record, section "A further lever, tried
and not taken").

The step
--------

A new stage, ``13_1_clock_leaves`` (``flow/clock_leaves.tcl``), runs on the routed database
between detailed routing and the leakage recovery. It extracts the routed wires as the recovery
does, and times both modes in one session: the functional constraints at SS and FF, and the
shift constraints at FF. Each mode reads its constraints with its own scenes in place, so its
port budgets count from its own clock arrivals, as in the flow's single-mode sessions. A leaf is
a buffer below a clock gate whose loads are all sinks. The SLVT leaves go to their LVT twin one
at a time, the leakiest first, and a move stays only while every bound below holds. After the
last move every delay is computed again from scratch, and any kept move whose leaf clocks the
start of a failing setup path, the end of a failing hold path, or the latest sink of a clock
over its bound goes back, until nothing fails. The stage stops with an error if something still
fails and no moved leaf is on it.

==================================  ==============================  =================================
Check                               Bound                           Reason
==================================  ==============================  =================================
Setup at SS, func                   worst slack at least 10 ps      the leakage recovery's margin
Hold at FF, func                    worst slack at its start        as the recovery holds it
Hold at FF, shift                   worst slack at its start        as above, in the shift mode
Insertion, both clocks, SS and FF   at most 370 ps                  see below
Skew, both clocks, SS and FF        at most 50 ps                   see below
==================================  ==============================  =================================

Insertion and skew are measured as the clock check measures them (``flow/measure_clocks.tcl``),
the middle of each sink's early and late arrival, over every register and macro clock pin of a
clock. The step keeps 10 ps under the specification's 380 and 60 ps because it loads only SS
and FF, while the clock check also judges the typical corner, and because sign-off extracts the
wires again with its own rules. On this layout SS gives the largest insertion and skew of the
three corners, so the typical corner is left to the clock check on the finished layout. The hold floors are the slacks that the stage starts from (7.15 ps in
func and 6.89 ps in shift on release 1.0's routed layout). The shift floor lies under the
10 ps margin of the shift hold repair, since routing took about 3 ps of it after the repair on
the placed layout. The step does not let it fall further.

Why there
---------

On the routed database each move is judged on the wires that sign-off will see, and an LVT
twin has the outline and pins of its SLVT cell, so nothing is routed again. Right after the
tree, slack would be estimated on placement, and the repairs, hold padding and routing that
follow move the arrivals again. Hold repair would also pad against the slower leaves, which
costs the cells and power that the step is meant to save. Ahead of the leakage recovery, the
leaves take the setup slack first. An SLVT leaf saved about 0.25 uW of leakage at SS when it
moved to LVT in this run, against about 0.08 uW for an average SLVT logic cell (96 against
14 nW in the idle power record), so the leaves are the better use of the slack.
The recovery then spends what is left on logic and keeps every clock cell and sink as it finds
them. Its log shows the same 27,235 clock cells and sinks kept as on release 1.0, the leaves
were still 1,291 LVT and 19 SLVT after it, and it starts its own hold floor from the step's
result.

Results on release 1.0's layout
-------------------------------

The run took a copy of release 1.0's ``13_detail_route.odb`` from its rebuild (the commit of
this branch's start, at eight threads) and ran ``make route``, ``make final`` and
``make check_clocks`` at commit e153d03 with four threads. The figures before are those of the
same rebuild's ``14_recover_power.odb``, measured by the same scripts. Slack is the worst over
all paths in a fresh session on the written database with both corners loaded, as
``flow/final_timing.tcl`` reads it (its summaries give one decimal, so a scratch session of the
same commands read two). Insertion and skew come from ``flow/measure_clocks.tcl``.

=====================================  ==================  ==================
Figure                                 Release 1.0         With the leaf stage
=====================================  ==================  ==================
Gated tree leaves, SLVT / LVT          1,294 / 16          19 / 1,291
SLVT, LVT, RVT cells                   8,249 / 20,260 /    6,998 / 23,865 /
                                       99,717              97,363
SLVT share                             6.4%                5.5%
Leakage without activity at SS         3.417 mW            3.100 mW
Setup WNS at SS, func                  +10.01 ps           +10.01 ps
Hold WNS at FF, func                   +7.15 ps            +7.46 ps
Hold WNS at FF, shift                  +6.89 ps            +7.46 ps
clk insertion, skew at SS              315.8, 32.4 ps      323.1, 39.7 ps
clk insertion, skew at TT              238.0, 26.7 ps      242.6, 29.3 ps
clk insertion, skew at FF              197.5, 25.7 ps      200.3, 27.4 ps
axi_clk insertion, skew at SS          204.1, 3.9 ps       209.1, 8.9 ps
axi_clk insertion, skew at TT          153.9, 5.1 ps       156.9, 8.2 ps
axi_clk insertion, skew at FF          128.1, 7.1 ps       129.7, 8.7 ps
clk latest arrival at SS               341.0 ps            348.9 ps
Worst sink slew of clk at TT           35.3 ps             36.9 ps
Sign-off setup at SS, func             +6.4 ps             +6.5 ps
Sign-off hold at FF, func              +5.1 ps             +7.3 ps
=====================================  ==================  ==================

The clock check gave the same figures in both modes and passed at every corner. The worst clock
pin slew at the sinks rose because an LVT leaf drives its load more slowly, and it stays well
under the 60 ps that sign-off allows at the typical corner. The leakage without activity is the
recovery's own figure at SS, macros included. The step alone took it from 4.065 to 3.746 mW,
about 0.25 uW for each moved leaf. The recovery after it tried 44,107 cells one at a time and
moved 15,865 to RVT and 4,238 to LVT, against 37,548, 11,658 and 4,050 on release 1.0. The leaves
had taken part of the slack that the recovery used before, so fewer logic cells reached RVT,
but more reached LVT, and the total leakage still fell by 0.317 mW. The recovery ran 953 s at
four threads and sent three cells back for hold.

Two runs of the stage from the same routed database, at four threads, wrote the same database
byte for byte (1,275 moves, none sent back, 5 and 6 minutes). The full timing after the moves
found nothing to send back, and a fresh session on the written database in each mode read the
step's own slacks to 0.01 ps (setup 11.15 ps at SS, hold 7.46 ps at FF in func and in shift).

Of the 1,294 SLVT leaves, 19 stayed. Five were refused by setup, thirteen by hold in func and
one by hold in shift. No move was refused by insertion or skew.

What was not checked
--------------------

Idle and full power were not measured. Release 1.0's rebuild has no activity files, so
``make power`` was started on the finished layout at 05:04, with four threads. At 06:20 it was
still compiling the simulation model of the routed netlist (584 of 821 object files), and none
of the three bench runs had started, so the table gives the leakage without activity only. Since the
root gates are closed at idle, the leaves draw only leakage there, but the idle run's leakage
depends on the state of each cell and is not the figure in the table. Once the activity files
exist, ``flow/power_breakdown.tcl`` on this layout and on release 1.0's recovered database
gives the idle and full power of both, and its new table gives the leaves' own share.

Sign-off's slack and clock checks (``signoff run --only slack,clocks`` on one core, into a
folder of the build) had finished the functional mode at SS, TT and FF by 06:20. The table gives
the worst slack from its reports of that mode, beside release 1.0's sign-off figures. The worst
setup path is the same as on release 1.0, from the LLR store's read data into the APP file. The
shift mode and the verdict of the clocks check were still running, so sign-off's shift hold and
its port skew check are not judged here.

The layout is release 1.0's. The new clock gates of release 1.1 (the control gate, the holding
stage gate and the six macro-store gates) are not in it, so the step has not yet met leaves
below them or a macro behind a gated leaf. It finds leaves by walking the trees, so it takes
them in as they come, and the power breakdown lists root gates by the same walk and now counts
the macros below each.

The step loads SS and FF only. The typical corner was judged afterwards by the clock check,
which passed. In the shift mode the port budgets count from a reference register that the
constraints pick from the clock arrivals of the scenes loaded. In the step's session that gave
the same shift hold slack as a fresh session of the shift constraints alone with both corners
(6.89 ps before the step), but sign-off picks its register with one corner at a time, so its
shift hold on port paths can differ by a fraction of a picosecond.

The stage ran at four threads only. The flow's default is eight, and that count was not run.

Equivalence, gate-level simulation, the router's checks and the GDS checks were not run again.
A threshold swap keeps a cell's function, outline and pins, and no wire was touched.
