Static IR drop and idle power
=============================

Two targets took more than one attempt on the routed layout: the static drop of 2% per rail at
the assumed M8 feed points, and the idle run's standard-cell power of at most 12% of the full
load's at SS. This record gives each attempt, the run that measured it and what it showed.

IR drop
-------

Sign-off's ``ir`` check feeds each rail at its ``power.sources`` (``signoff/feed_points.toml``) and
adds 2 mW to each macro's own power. Between whole runs each grid was judged by an IR probe, a script kept out of the
repository: the routed database with its grid rebuilt as proposed, each instance at its power from the first
whole run, and OpenROAD's analysis at the feed points. The probe's resistances read about 1.4
times sign-off's drop on the first grid, so it served only to rank grids.

The grids, each with the one before it: A, the first, with M7 straps every 10.8 um, 0.544 um
wide, and only the core's M5 straps over the macros; B, macro M5 straps of 0.408 um every
1.08 um; C, M7 straps every 5.4 um; D, M7 straps 0.864 um wide.

====  ===========  ===============  ======================================
Grid  Commit       Probe VDD, VSS   Sign-off VDD, VSS
====  ===========  ===============  ======================================
A     c1ca655      11.7%, -         8.42%, 7.17% (first whole run)
B     not built    5.7%, -          -
C     32ebd23      2.15%, 1.68%     2.004%, passed (third run, b5fe132)
D     5a39836      1.66%, 1.26%     2.545%, passed (fourth run)
====  ===========  ===============  ======================================

The probe also tried M6 straps every 2.7 um (1.75% on the third grid, at a cost to M6, the
busiest layer but one), denser core M5 straps (no gain) and macro M6 straps (which left
macro pin shapes unconnected). On the first grid the drop sat at the macros: each draws about
9 mW through M4 bars 0.096 um wide, which the core's M5 straps met with one or two cuts. On the
third it moved to the cells between the decoder's message stores on the north edge, above the
last VDD feed row at y = 150 um.

Grid D made sign-off's figure worse, not better: 2.545% on VDD (17.8 mV) at an inverter in the
same channel, where the probe had read 1.1%. The probe misjudged that region, so it can no longer
rank grids there. The same run found D's straps over the deck's largest M7 width (M7.W.2, 640 nm,
87 markers), so D was reverted. Three grids have been tried and the target stays open, with C's
2.004% as the best figure, on the layout of record. The next step is in that channel itself: M6 straps every 2.7 um over the north band, or a keep-out
for cells between the message stores, judged by sign-off's own ``--only power,ir`` rather than
the probe.

IR drop at the slow corner
--------------------------

The limits now judge static drop at SS (0.63 V, 100 C), the corner of the specification's
targets. On the layout of record (grid C, commit 1379bbd), ``signoff run --only power,ir``
gave:

::

   FAIL  ir  0 of 2 items passed, 1197 s
     fail drop/VDD: 2.3463 % (at most 2), 14.8 mV at u_decoder.u_store.g_macro[4].u_rf.u_macro (127.645, 154.272)
     fail drop/VSS: 2.1517 % (at most 2), 13.6 mV at u_decoder.u_store.g_macro[3].u_rf.u_macro (119.405, 153.504)

We read the run's current map (``ir/VDD.current.csv``, one line for each wire segment and via
array) around ``g_macro[4]``, which stands from y = 145.7 um to 162.5 um while the last VDD feed
row lies at y = 150 um. Each VDD strap on M7 over the memory carries about 3 mA north from the
feed row to the M6 strap at y = 154.3 um, and 5.5 mA south to the one at y = 148.9 um:

::

   M7 118.365 150.000 -> 154.257   3.04 mA
   M7 118.365 148.800 -> 150.000   5.51 mA
   V6 118.285 148.857              5.93 mA (28 cuts)
   V6 118.285 154.257              2.40 mA

With the check's 0.401 ohm a square, a 0.544 um strap has 0.74 ohm/um, so the 4.3 um from the
feed row to y = 154.3 um alone drop about 9.5 mV, two thirds of the 14.8 mV. The 28-cut via
arrays (0.29 ohm) drop under 2 mV, and the rest lies in M6, M5 and the memory's own bars. The
path that sets the drop is therefore M7 along a strap between its feed row and the memories.
M7 can not be made wider (the deck's M7.W.2 stops at 0.64 um, grid D), so grid E doubles the
straps: M7 every 2.7 um for each rail, which halves the current a strap carries and doubles the
feed points to 712 a rail. M7's routing resource fell from 817,376 to 533,246 tracks at global
route, with 16.4% used and no overflow.

Grid E passes at SS with room to spare: 9.72 mV on VDD at a cell on the north edge
(114.6, 161.2) and 9.04 mV on VSS at ``g_macro[6]``. Timing moved little (setup +10.0 ps and
hold +7.1 ps in the flow, +13.6 ps and +5.5 ps in sign-off), and every other check of the
sixth whole run passed (``signoff_whole_7.rst``).

======  ===========  ==========================================================
Grid    Commit       Sign-off at SS, VDD and VSS
======  ===========  ==========================================================
C       1379bbd      2.346%, 2.152% (``--only power,ir``)
E       cb5c97c      1.542%, 1.436% (sixth and seventh whole runs)
======  ===========  ==========================================================

Idle power
----------

The project's own power runs (``make power``, ``make check_power``) simulate the final netlist
under the bench's full, partial and idle runs and report standard-cell power with the extracted
parasitics. Figures at SS, in mW:

=====================================  ========  ======  =======  ======  ===========  ============
Layout                                 Commit    Full    Partial  Idle    Idle ratio   Partial ratio
=====================================  ========  ======  =======  ======  ===========  ============
M7 every 10.8 um, no recovery          9d5dc84   38.04   15.90    4.80    12.6%        41.8%
leakage recovery at a 10 ps margin     b5fe132   37.59   15.35    4.58    12.2%        40.8%
grid E, M7 every 2.7 um                cb5c97c   37.05   15.31    4.49    12.1%        41.3%
=====================================  ========  ======  =======  ======  ===========  ============

At idle the clock trees and the flops' clock pins still draw 2.1 mW at SS, and leakage 2.3 mW,
of which 1.2 mW in SLVT logic on near-critical paths and 0.7 mW in SLVT clock buffers; leakage at
idle lies above the full run's, since the cells sit in leakier states. Three attempts:

1. Leakage recovery (``flow/recover_power.tcl``): cells with setup slack move to the regular
   threshold in rounds, with a 10 ps margin. Leakage at SS fell from 4.37 to 3.75 mW (macros
   included, no activity), and the idle ratio from 12.6% to 12.2%.
2. The clock trees' SLVT cells moved to LVT or RVT on the routed layout, with the same
   activity: idle power fell by 0.2 to 0.3 mW, but insertion on ``clk`` rose to 404 ps (LVT)
   and 518 ps (RVT) against 380 ps, and setup slack to -34 ps and -129 ps. Not taken.
3. Recovery at a 4 ps margin, down to 8 ps of slack: leakage 3.617 mW against 3.669 mW at the
   10 ps margin on the same layout, 1.4% less, too little to matter. Not taken.

What remains is the clock power of the idle block, which the RTL's gating sets.
