ECO 1
=====

ECO 1 adds the ``RESCUED`` counter and ``STATUS.REVISION`` to release 1.1's finished database
(the plan's section ECO 1). This record covers the ECO's stages as committed at e9ee826, the
trials that failed on the way, and the first sign-off runs of its configuration.

Runs
----

Every figure below comes from ``make eco1_final`` in the working build (build/ linked to a
cache folder), release 1.1's database rebuilt there by ``make final`` from the same commit, at
eight threads. The stages ran twice on e9ee826 and gave the same routed and final DEF byte for
byte (SHA-256 ``dc77ef1d...`` and ``4291f8fe...``). Sign-off's figures are from its whole run of
``signoff/openbill_icd_eco1.toml`` on that build at 848b0d3, whose layout inputs give the same
final DEF.

========================  ================================================================
Stage                     What it did
========================  ================================================================
Cones                     33 new registers, 138 cone cells, 7 boundary nets matched to
                          release 1.1's by value (the reset tree to 138 candidate nets)
15_eco1_place             219 cells (registers, cones, 46 hand-made term cells), one
                          buffer for a start value read by 40 pins, two clock leaves of
                          16 and 17 flops, 33 flops into chain 2 with no lockup latch,
                          legalized with at most 4.5 um of displacement
16_eco1_route             incremental global route, detailed route (0 markers), routed
                          repair (121 cells), 98 data cells to their SLVT twin, 0 antenna
                          violations
17_eco1_fill              501,530 of release 1.1's fillers back, 1,596 removed under new
                          cells, the gaps beside new cells filled anew
========================  ================================================================

The frozen check of sign-off (its whole run, below) counted what changed against release 1.1's
final DEF:

===============  =====  =================================================================
Figure           Count  Note
===============  =====  =================================================================
cells_added      343    fill and taps aside, against the ECO's own bound of 500
cells_removed    0
cells_moved      0
cells_resized    96     threshold twins of the same footprint; the rest of the 98 swaps
                        were on new cells
nets_rerouted    801
===============  =====  =================================================================

Its clock tree item allows 35 changes, the two new leaf buffers and the 33 new sinks, named in
the configuration's ``[frozen]`` exception. Fill is left out of its placement item and counts,
so the 1,596 fillers removed under new cells need no exception; the fill stage lists them
(``build/eco1/flow/eco1_fillers_removed.txt``).

New nets
--------

The routing stage lists every net that a new cell drives or reads (483 nets,
``reports/eco1_new_nets.rpt``). The longest::

  length_um  pins   net
  159.2      3      net30895
  110.7      18     eco1_clock_leaf_1
  99.1       7      eco1__024015_
  74.6       3      net3805
  64.3       21     net37338

The counter sits beside release 1.1's four counters, which the block's placer put by the AXI
registers that read them (about 65 to 71 um from the west edge), not by the PCS port registers
in the east as the plan assumed. The 32 read nets are therefore short, and the longest new nets
are the clock leaf and start nets that a repair buffer now splits.

Worst new paths
---------------

At SS in functional mode, through the read and response terms and into the counter, from
``reports/eco1_new_paths_before`` and ``_after``:

=========================================  ===============  ===============
Path                                       Before repair    After repair
=========================================  ===============  ===============
Counter carry chain, worst setup           -66.9 ps         +23.4 ps
(``rescued_count[0]`` to ``[22]``, then
``[31]``)
Read data, worst setup                     -28.9 ps         +12.1 ps
(``framing_count[21]`` to
``s_axi_rdata[21]``, then core reset to
``s_axi_rdata[16]``)
New paths, worst hold at FF                +33.1 ps         +32.9 ps
Whole block, setup at SS (flow)            -66.9 ps         +10.0 ps
Whole block, hold at FF (flow, func)       +9.2 ps          +8.8 ps
=========================================  ===============  ===============

What failed on the way
----------------------

Each trial below ran the place and route stages on the same start; the fixes went into the
scripts in the order given.

- Read terms placed at the mean of their connections sat between the counter and the AXI
  registers, and the existing read data paths, which release 1.1 met by 11 to 15 ps over the
  margin (``s_axi_rdata[21]`` +11.3 ps), lost 90 ps: -262 ps. Each term now sits beside its
  register, as an SLVT AO21, which costs about 25 ps there.
- Start values taken from the earliest net of a tree put 34 new loads on the core reset's root
  gate (an OAI21x1), and every reset path of the block slowed: -126 ps at the canceller's
  working bank, -65 ps at ``s_axi_bresp[1]``. A start value now comes from the nearest net that a
  buffer or inverter of drive 2 or more drives, and four or more readers near each other share
  a buffer of their own.
- Pulling a new cell toward every pin of a tree net spread the counter's cone across the die:
  its carry chain failed by 119 ps. A start value now pulls only from its nearest pin.
- One leaf buffer for all 33 flops gave a 78 ps slew at their clock pins and a clock-to-output
  of 149 ps (release 1.1's counters: 85 ps): -57 ps after repair. Two leaves of at most 20, and
  the flops at drive 2, took it to +5 ps after repair.
- The routed repair split 137 macro tie nets into new tie cells; those nets are now dont_touch
  in the repair.
- A setup repair on the global routes, with every start cell dont_touch, saw 7,876 ends under
  a 20 ps margin on the routes' estimates and added 3,629 buffers; it was dropped.
- After the routed repair, ends of release 1.1 that the router's moves had taken under 10 ps
  (the canceller's working bank, 5.2 ps) stayed there. The threshold step moves the slowest
  data cells of each such end to SLVT, one at a time, and took all of them back to 10.0 ps with
  98 swaps.
- The first whole sign-off run refused the netlist: a new cell and its output net had one
  name. New nets now end in ``_net``.

Sign-off
--------

The whole run of ``signoff/openbill_icd_eco1.toml`` (``-j 8``, 40 min) passed 29 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the configuration yet::

  PASS  frozen       7 of 7 items passed, 581 s
  PASS  slack        36 of 36 items passed, 1282 s
  PASS  equiv        6 of 6 items passed, 1365 s
  PASS  gatesim      22 of 22 items passed, 1621 s
  PASS  rtl          6 of 6 items passed, 1621 s
  PASS  drc          3 of 3 items passed, 2146 s
  PASS  ir           2 of 2 items passed, 2255 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL openbill_icd_eco1 (not signed off): 29 passed; failed: record

============================  =======================  ======================
Figure (sign-off)             Release 1.1              ECO 1
============================  =======================  ======================
Setup at SS                   +12.36 ps                +12.60 ps
Hold, worst mode and corner   +6.10 ps (shift, FF)     +8.09 ps (shift, FF)
Power at SS, workload         161.7 mW                 161.63 mW
IR drop                       VDD 1.50%                VDD 1.49%
Bench cycles per codeword     255.91                   255.91
Latency                       490 cycles               490 cycles
Mutants, control mutants      28 of 30, 16 of 20       93.3%, 80%
============================  =======================  ======================

``signoff run signoff/openbill_icd_eco1.toml --record`` then ran whole on the same build
(``-j 4``, 75 min, beside other runs; a first try was stopped by the machine running out of
memory) and gave SIGNOFF PASS, 29 passed, with the same figures. It wrote the configuration's
22 rows to ``runs/signoff.csv`` and left the block's rows as they were::

  SIGNOFF PASS openbill_icd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the ECO layout: equivalence of the routed netlist with the patched
RTL proved in 43 s (``make eco1_equivalence``); scan shift of all 16 chains at two seeds, and
the chains against release 1.1's (33 new flops, all on chain 2, which grew from 1,611 to 1,644
flops; the longest ``clk`` chain was 1,612; ``make check_scan`` with the ECO's variables);
clocks at every corner (``clk`` 323.4 ps insertion and 29.1 ps skew at SS, ``axi_clk``
212.8 and 6.2 ps). Other own checks and the power runs are in the release notes with the run
that made each.
