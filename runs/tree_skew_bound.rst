A tighter skew bound on the clock tree
======================================

The census of release 1.0's layout (``census.rst``) puts most hold buffers on hops between two
clock leaf nets: every buffered scan hop, and by the same reasoning much of the padding on flop
data, comes from the 20 ps or so of skew between neighbouring leaves, against a hold budget of
8 ps uncertainty and the repair's margin. Release 1.1 must route at most 118,000 cells, and the
scan order and register polarity levers reach at most 7,872 of the 10,226 cells to remove. A
tree built to a tighter skew bound attacks the same cause for every flop, so we tried it as the
third attempt on the cell count.

The tree builder takes a bound on skew from the flow's tool hooks (35 ps, which leaves room in
the specification's 60 ps for routing). We built the layout of the integrated release 1.1
candidate (commit 74516bb, with the new clock gates, the scan order after the tree and the leaf
threshold step) twice at eight threads, once as committed and once with the bound at 15 ps, and
compared the stages up to detailed routing. Nothing else differed.

==============================================  ============  ============
Figure                                          Bound 35 ps   Bound 15 ps
==============================================  ============  ============
clk latency range after the tree, SS (ps)       169.6-224.2   187.0-235.8
clk skew after the tree, SS, with derates (ps)  54.6          48.8
Cells after repair (``10_repair``)              124,617       126,717
Cells after shift hold (``11_shift_hold``)      124,991       127,331
Clock tree buffers, routed                      1,761         2,835
Hold buffers, routed                            5,632         7,678
Lockup latches                                  233           357
Routed cells                                    126,602       129,353
Setup WNS at SS, routed (ps)                    +13.0         +12.8
Hold WNS at FF, routed (ps)                     +8.7          +9.3
==============================================  ============  ============

The tighter bound cost 1,074 more tree buffers and took the leaves' skew down only a little,
since the builder keeps 45 ps in reserve for what legalization and routing add and reported the
bound as used up. The leaves then sat later and no closer together where it matters, the hold
repair padded 2,046 more inputs, and the stitch stage found 124 more hops for a latch. The
routed layout has 2,751 more cells, so the bound stays at 35 ps.

Not checked: the 15 ps layout was not taken through leakage recovery, the clock check or
sign-off, since it was judged at detailed routing and set aside there.
