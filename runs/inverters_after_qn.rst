Inverters after QN
==================

Every flop of the netlist is a DFFHQN, which has only an inverted output, so a register whose
value the logic reads uninverted gets an inverter after QN. Release 1.0's routed layout has
10,284 of them. The release 1.1 plan asks synthesis to store the complement of a register whose
value is only read uninverted, so that QN drives the logic directly. We tried this in synthesis
and could not get it while every register keeps its name. The synthesis script is unchanged.

Where the inverters sit
-----------------------

We synthesized the current RTL (commit bd85f98, ``make synth SYNTH_THREADS=4``) and counted, in
the netlist, the inverters whose input is a flop's QN. Each such QN net feeds exactly one
inverter. Only 3,767 of these registers have the inverter as their only reader, and they are the
ones that the plan's rule covers. The other 6,867 are read in both polarities, so storing their
complement would move the inverter to the other readers and save nothing. At the data pin of the
3,767, the complement would cost a cell change or a new inverter in most cases: 2,044 are driven
by an AO32, whose inverting twin has only the smallest drive strength, which the flow keeps out,
and 580 by an inverter, which could go.

==========================================  ==========
Registers with an inverter after QN         Count
==========================================  ==========
QN read by the inverter alone               3,767
QN read by the inverter and other logic     6,867
Total, one inverter each                    10,634
==========================================  ==========

So even an ideal complement choice would take at most about 3,800 cells off the synthesized
netlist, not the 10,000 that the plan counts, before any change at the data pins.

What synthesis allowed
----------------------

The script keeps registers by name and polarity, under the policy that pairs registers with the
RTL by name, and keeps equal and constant registers. We ran the synthesis script with its
register settings changed, each run at four threads in about 30 s, and read the register listing
that synthesis writes (kept, joined or removed, and the polarity of each bit). Slack is the
worst slack by ideal clocks before any repair; the estimate beside it adds wires, the clock tree
and port buffers.

========================================================  =======  ==========  ============  =====  ==========  =========  ========
Run                                                       Cells    Inverters   Area (um2)    WNS    Estimate    Registers  Stored
                                                                   after QN                  (ps)   slack (ps)  gone       inverted
========================================================  =======  ==========  ============  =====  ==========  =========  ========
Flow's script (polarity kept, registers kept)             106,590  10,634      19,430.9      -283   +1          14         0
Polarity rule dropped                                     106,590  10,634      19,430.9      -283   +1          14         0
Same, power-up values left to synthesis                   106,261  10,463      19,409.4      -319   +4          14         0
Free policy, equal and constant registers kept            105,393  10,033      19,349.0      -414   +3          14         0
Same, power-up values left to synthesis                   105,283  9,883       19,333.6      -348   +1          14         0
Free policy, registers kept, a choices file's polarities  106,086  10,147      19,396.8      -403   +1          14         0
Free policy, every read register kept as a block          105,390  9,965       19,365.8      -397   +1          1          0
Same, 3,315 complements asked for                         105,390  9,965       19,365.8      -397   +1          1          0
Polarity rule dropped, equal registers not kept           104,648  9,744       19,170.7      -312   +13         795        0
Free policy, nothing kept                                 111,054  15,917      19,354.8      -339   +11         795        4,449
Same, 5,840 more complements asked for                    106,977  8,760       19,221.0      -263   +12         795        9,318
Same, 781 joined registers held apart by name             110,446  10,304      19,575.1      -392   +5          14         9,131
Same, complements asked for on the 3,767 alone            111,039  12,717      19,615.0      -367   +3          14         2,762
========================================================  =======  ==========  ============  =====  ==========  =========  ========

Under the policy that pairs registers by name, or while equal and constant registers are kept,
synthesis stores no complement.
Dropping the polarity rule gives the same netlist byte for byte, and a choices file that asks for
complements is ignored for registers, or followed for all but the flipped ones. Complements
appear only under the free policy with nothing kept, which joins 757 registers (most of them the
check-node units' copies of a layer's select bits) and drops 24 constant ones, so the netlist no
longer pairs with the RTL register by register. Synthesis's own choice of polarity there adds
inverters. Asking it for the complements lowers the count after QN to 8,760, but the inverters
move to the data pins, and the netlist still has 387 more cells than the flow's. Holding the
joined registers apart by name costs them logic of their own, and the netlist grows to about
110,500 cells.

None of these runs meets the plan's aim, so the flow keeps its register settings, and no layout
of a changed netlist was made.

Equivalence with complemented registers
---------------------------------------

The equivalence check pairs no register one to one; it matches registers freely under the
stages that synthesis writes. We gave it the netlist of the run with 781 registers held apart
(9,131 of 25,174 registers complemented), with that run's own stages, and it proved the netlist
equal to the RTL in 51 s (exit 0). The check needs no polarity mapping for such a netlist. The
script now also takes a synthesized netlist, whose writer puts the scan outputs at the end of
the port list.

Since the flow's netlist did not change, we laid out the current checkout once to see that the
check still takes the routed netlist (``make flow LAYOUT_THREADS=4``, then ``make
check_equivalence``). The bad cases turn one AND2 before a data bit into an OR2.

==============================================================  ====  ========
Equivalence run (four threads)                                  Exit  Time (s)
==============================================================  ====  ========
Flow's synthesized netlist                                      0     41
Same, with one AND2 turned into an OR2                          1     371
Trial netlist with 9,131 complemented registers                 0     51
Routed netlist of the flow                                      0     62
Same, with one AND2 turned into an OR2                          1     545
==============================================================  ====  ========

What was not done
-----------------

No netlist with complemented registers was laid out, so the scan swap, the scan check, sign-off's
rtl and equiv checks and the bench's gate-level runs were not run on one. Sign-off's rtl and
equiv checks were not run on the unchanged layout either. ``make check_equivalence`` was called
without the thread count, and since the layout stages' content sums take it in, it laid the
design out again from the floorplan at the default of eight threads (32 minutes). The routed
netlist that it proved is that second layout's. ``make check_scan`` passed on it (16 chains,
25,174 flops, 3,294 shift clocks, two seeds). The figures of 10,634
inverters and 3,767 candidates are from the synthesized netlist. On release 1.0's routed layout,
where buffers and repairs sit on the QN nets, only 199 registers have inverters as their only
readers, against 10,049 whose QN feeds an inverter and other cells.
