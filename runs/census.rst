Census of hold buffers and inverters after QN on release 1.0
=============================================================

Release 1.1 plans to take out hold buffers on scan inputs by chain order and inverters after QN
by register polarity. Before either change we counted, on release 1.0's routed layout, what each
of them can reach at most.

The layout is ``14_recover_power.odb`` of release 1.0's rebuild (commit bd85f98, built with
``make flow LAYOUT_THREADS=8``), copied into a build folder of its own. The counts come from
``make census BUILD=build/r10`` (``flow/census.tcl``, the commit that adds this record), which
read that layout in 12 s on four threads. The stage summaries give 128,226 cells.

Hold buffers
------------

Hold repair names every buffer that it inserts ``hold<N>``, and the stage logs report each round
(RSZ-0032). The logs add up to 8,493 such buffers (123 and 6,136 in ``10_repair``, 398 in
``11_shift_hold``, 50, 2 and 1,784 in ``12_global_route``), and the routed database holds 8,490
instances named ``hold<N>`` on buffer cells, which the census takes as the hold buffers. A buffer
counts for the pins that its string of hold buffers ends on. Eight strings end on pins of two
classes, and they count under the first class of the table.

=========================================================  =======  =====
Ends on                                                    Buffers  Share
=========================================================  =======  =====
Scan input (SI of a scan flop)                             3,271    38.5%
Functional flop data (D)                                   3,448    40.6%
Macro input                                                635      7.5%
Output port                                                0        0
Other, logic before flop data (581 AND2, 544 INV, 11)      1,136    13.4%
All                                                        8,490    100%
=========================================================  =======  =====

The functional hold repair of ``10_repair`` already pads scan inputs, since the timer keeps the
SI hold check with ``scan_en`` held low, and it places most of them (6,136 buffers in that round,
against 398 in the shift round). The shift round then adds what its 10 ps margin asks beyond the
functional 5 ps.

Scan inputs by cause
--------------------

Each scan input behind hold buffers was timed at FF in shift, with the shift constraints (8 ps
hold uncertainty, 5% derates) and placement parasitics. It was timed once with its buffers and
once more after the census removed every buffer whose string ends only on scan inputs
(3,263 buffers, ``remove_buffers``), which gives each hop's slack without its buffers. We did not
time a copy of ``10_repair.odb`` before and after the shift round, because most of the buffers
come from the functional round before it. The skew of a hop is the capture clock arrival at the
capturing flop less the launch clock arrival at the launching flop, less the common-path
credit, as the hold check uses it. A hop misses by skew when its slack without buffers is
negative and would be positive with no skew, and by its data path when it would still miss.

=======================================  =====  =======  ===========  ===========  ==============
Cause, by slack without buffers          Hops   Buffers  Median hop   Median skew  Meet 10 ps at
                                                         length (um)  (ps)         no skew
=======================================  =====  =======  ===========  ===========  ==============
Skew (negative, positive at no skew)     271    459      2.2          26.4         271
Data path (negative at no skew)          0      0        -            -            -
Margin only (0 to 10 ps)                 1,751  1,795    2.2          19.7         1,751
Above the margin (10 ps or more)         957    962      2.5          19.2         957
First flop of a chain (from scan_in)     15     47       -            203.8        15
All                                      2,994  3,263
=======================================  =====  =======  ===========  ===========  ==============

The data path of a hop is never the cause. A scan flop takes about 44 ps from clock to QN at FF,
against 10 ps of SI hold time and 8 ps of uncertainty, so a hop with no skew meets the margin on
a wire of any length. The hops are short (a median of 2.2 um), and 2,978 of the 2,979 buffered
hops between flops run between two clock leaf nets, with 19 to 26 ps of skew in the median. Skew
is therefore the whole cause: every buffered hop would meet the 10 ps margin without buffers if
its two flops had the same clock arrival. The 957 hops above the margin without buffers were
padded at an earlier stage, which timed other parasitics (global routes in ``12_global_route``)
or a layout that later repair and legalization changed. We did not trace which round placed
them, and on this estimate they no longer need their buffers. The first flops of the chains see the whole insertion delay, since ``scan_in`` is timed
from the mean clock arrival with a minimum input delay of zero.

Inverters after QN
------------------

An inverter counts when its input net is driven straight by a scan flop's QN. It would go if the
register kept its inverted value, which needs every functional reader of that QN (looking through
buffers) to be an inverter. The next flop's SI and the hold buffers in front of it do not count as
readers, since the chain would shift the inverted bit as well.

=======================================  =========
Inverters after QN                       Count
=======================================  =========
Driving logic                            9,364
Driving flop data (D) alone              687
Driving a macro pin                      228
Driving an output port                   84
All, after 10,248 flops                  10,363
Flops whose QN only inverters read       4,570
Inverters that would go with them        4,601
=======================================  =========

The other 5,678 flops that drive an inverter also drive logic from QN directly, so their inverter
stays whichever value the register keeps.

What each lever can give
------------------------

Release 1.1's budget is 118,000 routed cells, 10,226 fewer than release 1.0's 128,226.

==============================================  ==========  ==========================================
Lever                                           Most cells  Bound by
==============================================  ==========  ==========================================
Scan order after the clock tree                 3,271       every hold buffer on a scan input, all
                                                            caused by skew
Register polarity (inverters after QN)          4,601       flops read only through inverters
Both                                            7,872       77% of the 10,226 cells to remove
Hold buffers on flop data, macro inputs, logic  5,219       untouched by either lever
==============================================  ==========  ==========================================

Even at their bounds the two levers leave about 2,350 cells above the budget, before the new
clock gates, their buffers and any lockup latches are counted. The figures above are bounds: a
new chain order keeps some hops between clock leaves, and synthesis may restructure logic once
a register changes polarity.

Not checked
-----------

The census times on placement parasitics, not the routed layout's extraction, and takes one hold
path per scan input. The inverter count does not follow inverters behind a buffer on a QN net.
