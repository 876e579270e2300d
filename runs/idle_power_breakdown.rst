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
