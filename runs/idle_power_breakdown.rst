Idle power by clock gate, cell class and threshold
==================================================

At idle the clocks run, ``fe_valid`` is low and ``tx_valid`` high, so only the front-end port
registers, the transmit capture, the control registers and the clock roots should toggle. The
layout of commit 1379bbd misses the specification's idle limit narrowly: 4.580 mW of standard-cell
power at SS against 37.587 mW at full load, 12.2% against 12%. To see where the idle power goes,
``make power_breakdown`` (``flow/power_breakdown.tcl``, commit d2fc0b3) took that layout's
``final.odb`` and ``final.spef`` with the bench's workload and idle activity on the same netlist,
and summed every cell's power at SS by the clock gate above it, its level in the clock tree, its
class and its threshold. The sums equal the totals of ``make power`` on that layout to the last
digit (internal, switching and leakage alike). The run took 17 s on four threads.

Clock gates and roots
---------------------

Every root-level gate is closed through the whole idle run, so the trees below them draw only
their leakage. The open share is the gate output's toggle rate over its clock's. A gate's tree
holds every clock cell below it, nested gates included. Power in mW at SS:

===========================  =======  =========  =========  ===========  ===========  ======  =========  ==========  =========  ==========
Gate                         Clock    Open idle  Open full  Clock cells  Gates below  Flops   Idle tree  Idle flops  Full tree  Full flops
===========================  =======  =========  =========  ===========  ===========  ======  =========  ==========  =========  ==========
``u_arrival_gate``           clk      0.00       0.99       19           0            367     0.007      0.001       0.286      0.506
``u_decoder_gate``           clk      0.00       0.92       1,533        231          18,527  0.572      0.093       4.414      6.146
``u_mapper_gate``            clk      0.00       0.99       43           0            350     0.009      0.002       0.475      0.501
``u_canceller_gate``         clk      0.00       0.99       158          1            2,942   0.047      0.017       1.476      4.105
``u_redetect_gate``          clk      0.00       0.15       11           0            198     0.004      0.001       0.028      0.075
``u_output_gate``            clk      0.00       0.12       56           0            1,091   0.019      0.004       0.107      0.178
``u_coef_gate``              axi_clk  0.00       0.00       61           0            900     0.023      0.003       0.023      0.003
clk, ungated root            clk      1.00       1.00       78           0            692     0.981      0.946       0.981      1.206
axi_clk, ungated root        axi_clk  1.00       1.00       21           0            107     0.119      0.070       0.119      0.070
===========================  =======  =========  =========  ===========  ===========  ======  =========  ==========  =========  ==========

The ungated ``clk`` root also clocks the seven macros on it (four channel LLR stores, two FFE
history stores and the transmit history). Its parts:

==================================  =====  ==========  ==========
Part of the ungated roots           Cells  Idle (mW)   Full (mW)
==================================  =====  ==========  ==========
clk buffers to the macros alone     13     0.243       0.243
clk buffers to gates and flops      65     0.738       0.738
clk flops, ``u_tx_capture``         361    0.481       0.688
clk flops, ``u_control``            229    0.302       0.298
clk flops, ``u_arrival``            102    0.162       0.220
axi_clk buffers                     21     0.119       0.119
axi_clk flops, ``u_axi_regs``       107    0.071       0.071
==================================  =====  ==========  ==========

By tree level, the ``clk`` root is 11 buffers deep. Its last two levels hold 61 buffers and
draw 0.739 mW at idle, levels 1 to 9 (17 buffers) 0.244 mW. Below the gates, counted from the
root gate as level 0, levels 0 to 5 hold 325 cells (0.112 mW at idle, all but 2 uW leakage),
level 6 498 cells (0.147 mW) and level 7, the last, 997 cells (0.398 mW). At full load the
same three groups draw 2.209, 1.928 and 2.649 mW.

Classes and thresholds
----------------------

==========================  =======  ========  =======  =========  ==========  ==========
Class                       Cells    Idle int  Idle sw  Idle leak  Idle total  Full total
==========================  =======  ========  =======  =========  ==========  ==========
flops                       25,174   0.995     0.018    0.125      1.138       12.790
clock buffers and gates     1,980    0.463     0.629    0.689      1.781       7.909
hold buffers                8,427    0.037     0.008    0.020      0.065       0.457
inverters after QN          10,284   0.003     0.014    0.042      0.059       0.997
other logic                 83,053   0.033     0.048    1.457      1.537       15.434
total                       128,918  1.531     0.716    2.333      4.580       37.587
==========================  =======  ========  =======  =========  ==========  ==========

The flops have a QN output only, and the inverters after QN are those whose input a flop's QN
drives. Taps and fill draw nothing. By threshold, with the idle leakage split by class:

=========  =======  ==========  ==========  =========  =============  ===========
Threshold  Cells    Idle total  Full total  Idle leak  of it, clock   of it, logic
=========  =======  ==========  ==========  =========  =============  ===========
R          102,921  1.358       21.650      0.257      0.001          0.126
L          11,301   0.452       3.439       0.166      0.001          0.151
SL         14,696   2.769       12.498      1.910      0.687          1.180
=========  =======  ==========  ==========  =========  =============  ===========

An SLVT logic cell leaks 96 nW on average at idle, an LVT one 14 nW and an RVT one 2.1 nW.
The clock's SLVT cells are 1,708 buffers of the gated trees and the root, 400 nW each.

What decides
------------

Of the 4.580 mW at idle, the ungated roots take 2.12 mW (their buffers 1.10 mW, their 799 flops
1.02 mW), the closed gated trees 0.68 mW and their flops 0.12 mW of leakage, and the logic
1.66 mW, of which 1.52 mW is leakage and 1.21 mW leakage of SLVT cells. The limit at today's full load is 4.510 mW, so idle
must lose 0.070 mW. A leakage cut also lowers the full run's leakage, by about 0.78 of the idle
cut for SLVT cells, so a pure leakage lever must take 0.077 mW off the idle run. The levers,
largest first:

1. Gated clock trees at SLVT (0.68 mW at idle). Moving all clock cells to LVT took insertion on
   ``clk`` to 404 ps (Static IR drop and idle power, Idle power), over the 380 ps limit, but the last level
   alone (997 cells, 0.398 mW) may fit the 42 ps between today's latest insertion (338 ps) and
   the limit, if the root's flops and macros keep their skew.
2. SLVT logic (1.180 mW at idle in 12,304 cells). About 1,000 of them moved to LVT, or 830 to
   RVT, would meet the limit. A finer leakage recovery aims at them.
3. The ungated ``clk`` root's buffers (0.98 mW). Its last two levels are 61 buffers for 692
   flops, six gates and seven macros. Fewer, larger leaf buffers would need the clock tree
   rebuilt, and the 13 buffers to the macros (0.243 mW) go only with a gate on the macros' clock
   in the RTL.
4. The flops on the ungated clocks (1.02 mW). The transmit capture must run at idle, and moving
   the control and arrival flops behind a gate is an RTL change.

Hold buffers (0.065 mW) and the inverters after QN (0.059 mW) do not matter at idle.

Finer leakage recovery
----------------------

The recovery stage (``flow/recover_power.tcl``) moved every candidate above a round's slack to
RVT at once and sent back the cells that then sat under the 10 ps margin. Slack is shared by
the cells of a path, so on a path of several SLVT cells each with 40 ps to spare, all of them
moved, the path failed, and all of them went back, round after round. The log of the layout of
commit 1379bbd shows it: the rounds at 20 ps to RVT and at 30 and 20 ps to LVT returned every
cell they moved, and 14,696 SLVT cells stayed. The stage also moved 11 of the clock buffers to
the macros (``clone_1_clkbuf_macro_*``) from LVT to RVT, because it told clock cells by name.

The stage now finds the clock cells by walking the trees from the clock ports, and keeps the
flops and every other cell that a tree clocks as they are too. The rounds at 200, 120, 80 and
50 ps stay, but only the cells under the margin on their own pins or on their drivers' go back.
Every other candidate with slack to spare is then tried alone, the leakiest first: SLVT to
LVT, then LVT to RVT, keeping the last step after which the worst setup slack at SS is still
10 ps or more. A threshold also changes a cell's input capacitance, and a flop whose QN drove a
moved cell launched 0.15 ps earlier into a scan input, which took hold at FF from 5.74 to
5.56 ps. The stage therefore sends back the moved cells on the nets of any hold path that ends
under the hold slack it started from (one cell here).

Both versions ran on a copy of that layout's ``13_detail_route.odb`` at four threads. The power
comes from the snapshot's SAIF files of the three bench runs on the recovered database with its
extracted SPEF, as in ``flow/power.tcl``, since a threshold swap keeps every net. The same
reporting on the layout of record gives exactly its figures of ``make power``. Power is
standard-cell power at SS in mW:

==============================  ===================  ===================
Figure                          Rounds (1379bbd)     Finer recovery
==============================  ===================  ===================
Full load                       37.587               36.830
Partial load                    15.354               14.907
Idle                            4.580                4.119
Idle ratio (limit 12%)          12.19%               11.18%
Partial ratio (limit 60%)       40.85%               40.48%
Leakage, full / idle            1.795 / 2.333        1.442 / 1.867
Leakage without activity        3.751                3.460
SLVT, LVT, RVT cells            14,696 / 11,301 /    9,576 / 17,189 /
                                102,921              102,153
Setup WNS at SS                 +10.0 ps             +10.0 ps
Hold WNS at FF                  +5.74 ps             +5.74 ps
Stage run time, four threads    3 min 45 s           6 min 32 s to 8 min 15 s
==============================  ===================  ===================

The leakage without activity includes the macros and is the stage's own figure. The SLVT
share is 7.4% (``scripts/check_slvt.py`` on the new DEF). The cell-by-cell pass tried 35,579
cells in about 6 minutes: 11,368 went to RVT and 5,110 to LVT. The run time depends on the
machine's load, which was about 13 on 15 cores in the slower runs, and the pass takes more
than the rounds did, but the stage stays under 10 minutes. Three runs gave the same netlist.

The revised stage went into the flow at commit 2e22668, written again from this record, since
the trial's script had not been kept. Its single steps try the regular threshold first and
then, for an SLVT cell, the low one, which keeps the same cells as stepping from SLVT to LVT
and on to RVT. ``make flow`` and ``make final`` at that commit rebuilt the layout of cb5c97c
from its routed database, and ``make power`` and ``make check_power`` then ran on it. Two runs of
the stage at eight threads wrote the same netlist and DEF, byte for byte (7 min 30 s each).
Standard-cell power at SS in mW, from ``make power``:

==============================  ===================  ===================
Figure                          cb5c97c (rounds)     2e22668 (finer)
==============================  ===================  ===================
Full load                       37.050               36.566
Partial load                    15.314               14.983
Idle                            4.490                4.161
Idle ratio (limit 12%)          12.1%                11.4%
Partial ratio (limit 60%)       41.3%                41.0%
Leakage, full / idle            1.652 / 2.095        1.391 / 1.761
SLVT, LVT, RVT cells            12,425 / 14,335 /    8,249 / 20,260 /
                                101,466              99,717
SLVT share                      9.7%                 6.4%
Setup WNS at SS (flow)          +10.0 ps             +10.0 ps
Hold WNS at FF (flow)           +7.1 ps              +7.1 ps
clk insertion, skew at SS       326.4, 43.0 ps       315.8, 32.4 ps
==============================  ===================  ===================

The stage's log: 37,548 cells tried one at a time, 11,658 to RVT and 4,050 to LVT, and one cell
back for hold (hold at FF 7.15 ps, as it started). The clock insertion fell because the old stage
had moved 11 of the buffers to the macros to RVT, and the new one keeps every clock cell. The
idle ratio is 0.6 points under its limit, so the next lever below was not needed. Sign-off's
slack, corners, power and ir groups on this layout (``signoff run --only``) passed: setup
+6.4 ps at SS (it was +13.6 ps on cb5c97c, the worst path now from the LLR store's read data
into the APP file), hold +5.1 ps, static drop at SS 1.545% on VDD and 1.436% on VSS.

A further lever, tried and not taken
------------------------------------

The gated trees' last level is 1,311 buffers, most of them SLVT, which draw about 0.4 mW of
leakage at idle while the gates are closed. On the recovered database a scratch script moved
them to LVT one at a time, the leakiest first, keeping each that left setup at SS at 10 ps or
more and hold at FF at 5.74 ps or more in the same session: 759 of 1,291 stayed. The project's
clock measurement (``flow/measure_clocks.tcl``) and the power reporting above on that database
read:

===========================  ==============  ====================
Figure                       Finer recovery  and 759 leaf buffers
===========================  ==============  ====================
Idle, full (mW)              4.119, 36.830   3.855, 36.306
Idle ratio                   11.18%          10.62%
clk insertion, skew at SS    315.1, 41.7 ps  315.1, 41.7 ps
clk latest arrival at SS     338.0 ps        340.6 ps
Setup WNS at SS              +10.0 ps        +9.73 ps
Hold WNS at FF               +5.74 ps        +5.74 ps
===========================  ==============  ====================

It would lower the idle ratio by another half point within the insertion and skew limits, but
it changes clock cells, and the setup slack from a fresh load of the database (9.73 ps) was
lower than the session had seen after its last swap (10.0 ps), so such a step would need its
margin checked on a fresh timing run. Being a clock-tree change, it belongs with the clock
tree stage rather than the leakage recovery.
