Trial synthesis and the choice of C
===================================

We synthesized the complete RTL at each lane count, at the slow corner with LVT, RVT and SLVT
cells, registers kept by name and polarity (``make synth BLOCKS_PER_CYCLE=C``). The counts include
the inverters that the QN-only flops need.

===  =======  =========  ==========
C    Cells    Registers  Area (um2)
===  =======  =========  ==========
8    152,997  26,833     24,882.8
4    120,578  26,250     21,230.7
2    106,590  25,174     19,430.9
===  =======  =========  ==========

The figures above are from the RTL of commit 964682f. The first complete RTL, before the
integration fixes, gave 148,752, 113,319 and 90,540 cells in the same order. C = 2 lies nearest
the planned 80,000 cells in both, so ``BLOCKS_PER_CYCLE`` is 2, the RTL's default. That gives
one iteration per pass, a layer period of 13 cycles and an iteration of 52.

The counts lie well above the plan's estimates (about 89,000 at C = 8 and 68,000 at C = 4). By
unit at C = 2 the decoder has about 55,700 cells and the canceller about 18,600, where the plan
has 58,000 for the decoder at C = 8 and 15,000 for the canceller. Three causes stand out. Every
flop of the kit has only an inverted output, which adds about one inverter per register, some
25,000 cells. The canceller's 88-term sum for two samples a cycle at full precision takes about
21,000 cells when synthesized alone. At C = 4 and 2 the check-node units copy each layer's
message, which costs 2,432 more flops. We did not cut function to reach the estimate.

At C = 2 the routed design holds 128,693 cells with clock and hold buffers, above the 110,000
that sign-off is known to handle in one level on this machine. That is a risk for the whole
sign-off run.
