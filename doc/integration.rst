openbill-icd integration notes
==============================

openbill-icd is the second detection pass of the long-reach receiver in the single-pair Ethernet
PHY. It is one flat ASAP7 hard macro of 247.05 x 164.70 um with 17 SRAM macros inside, and it runs
its datapath on ``clk`` at 1.35 GHz and its AXI4-Lite control port on ``axi_clk`` at 675 MHz.
``make final`` builds the hand-off views: the GDS, the LEF, Liberty views at the slow, typical and
fast corners, the routed netlist, the SPEF, and one SDC for each mode (``func`` and ``shift``).
What the block does at its ports and registers is specified in *openbill-icd interface*. This page
gives what the chip needs around it.

The figures here come from the layout of release 1.4, that of ``make final`` on the layout inputs
of commit 1095c53, which ``make signoff`` rebuilt at the release commit 1daf5e0, unless a section
or table names another run. The outline and supply grid are those of release 1.0, and the
pins keep its edges and layers (section Pins and layers).

Pins and layers
---------------

The block's own wires stay on M2 to M7, and the LEF blocks M1 to M7 over the whole outline. M8 and
M9 are free for the chip, which can route and strap over the block. Signal pins sit on the die
edge, on M4 along the west and east edges and on M5 along the north and south edges. The positions
below are the pin centres, read from the LEF that ``make handoff`` wrote from release 1.4's
layout, with the origin at the lower-left corner of the die.

=================================================  =====  =====  ===================
Pins                                               Edge   Layer  Position (um)
=================================================  =====  =====  ===================
``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``     north  M5     x = 118.7 to 119.0
``s_axi_*``                                        north  M5     x = 37.1 to 113.6
``fe_valid``, ``fe_cw_start``, ``fe_ffe``          west   M4     y = 66.0 to 67.6
``tx_valid``, ``tx_symbol``                        west   M4     y = 67.7 to 68.1
``fe_eq``                                          west   M4     y = 97.4 to 98.8
``pcs_*``                                          east   M4     y = 41.2 to 77.7
``scan_en``, ``test_mode``                         south  M5     x = 126.5 to 127.5
``scan_in``, ``scan_out``                          south  M5     x = 10.8 to 237.3
=================================================  =====  =====  ===================

Release 1.4 keeps release 1.1's edges, layers and pin groups, but the pin placer ordered the pins
within each group afresh for the new netlist, as it did for release 1.3. Of the 192 pins that it
places, 160 stand elsewhere along their edge than in release 1.3's LEF. The PCS pins now reach
y = 77.7 um (``pcs_status[0]``), and the transmit pins lie just above the front-end group. The
clock and reset pins have not moved (``clk`` is at x = 118.86 um), nor have the scan and test
pins, which the pin script places at fixed points. A chip floorplan made from an earlier LEF must
therefore take the new one.

The block must be placed unrotated, with its west edge against the DSP front end. The supply grid
below needs that orientation too.

Clocks
------

``axi_clk`` is ``clk`` divided by two in the chip's clock generator, from the same source, with a
50% duty cycle and its rising edges aligned with every other rising edge of ``clk`` at the block's
pins. The block times the two as synchronous at 2:1 (740.7 ps and 1481.4 ps) and has no
synchronizer between them. Control and status cross in both directions on the aligned edges. The
chip must deliver the two clocks to the block's pins with no offset between them. Whatever offset
remains comes out of the clock uncertainty of 22 ps for setup and 8 ps for hold, which also has to
cover jitter. Only rising edges clock the block.

Inside the block the insertion delay is at most 380 ps and the skew at most 60 ps on both clocks,
at every corner and in both modes. At SS release 1.4's layout has 333.2 ps of insertion and 43.8
ps of skew on ``clk``, and 220.3 ps and 20.8 ps on ``axi_clk`` (``make check_clocks``), where
insertion is the latency of the last register to see the edge. In the ``shift`` mode both clocks
run at 10 ns and are again timed as one source with aligned edges.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain. Both are
asynchronous and active low, and they can be asserted and released in any order. Each passes a
two-flop synchronizer on its own clock, which both asserts and releases it on that clock, and the
clock must therefore run while its reset is low. A reset given while its clock is stopped takes
effect only once the clock runs. The chip's reset generator must hold ``rst_n`` low for at least 8
``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles, with the clocks running
(*openbill-icd interface*, section Resets, which also gives what each reset does alone). The AXI
master must be reset with ``axi_rst_n``, because the block drops a transfer in flight.

Timing sees each reset pin only up to the first stage of its synchronizer, which it must reach
within one period of its own clock, and checks no hold there. In the ``shift`` mode the
synchronizers are bypassed and both pins are timed as ordinary inputs.

Port budgets and loads
----------------------

The budgets are the specification's. An input budget is the time that the sender may take after
the clock edge, and the block closes its own paths in the rest of the period. An output budget is
the time that the receiver needs before the next edge. The minimum of zero means that an input
must hold its value until the clock edge, and that an output changes no earlier than that edge.

==============================================  =======  ===  ======  ===  =================  ====
Ports                                           Clock    Dir  Budget  Min  Driver             Load
==============================================  =======  ===  ======  ===  =================  ====
``fe_*``                                        clk      in   300 ps  0    BUFx2_ASAP7_75t_R  2 fF
``tx_*``                                        clk      in   370 ps  0    BUFx2_ASAP7_75t_R  2 fF
``pcs_*``                                       clk      out  330 ps  0                       5 fF
``s_axi_*`` inputs                              axi_clk  in   740 ps  0    BUFx2_ASAP7_75t_R  5 fF
``s_axi_*`` outputs                             axi_clk  out  740 ps  0                       5 fF
``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``           in                BUFx2_ASAP7_75t_R
==============================================  =======  ===  ======  ===  =================  ====

The chip's driver on every input, the clocks and resets included, must be at least as strong as
the BUFx2 that the block was closed with, and the load on a port, wire included, no larger than
the table's. In the ``shift`` mode every data port, the scan chain pins included, gets 2 ns of the
10 ns period outside the block in each direction, with the same drivers and 5 fF on ``scan_out``.

A budget counts from the clock edge as it reaches the block's port registers, not from the edge at
the ``clk`` pin. The SDC does this with ``at_mean_arrival``, a procedure in the sign-off command's
SDC file (``/opt/signoff/sdc.tcl``) that the SDC sources. Once the clock tree is built it returns
the clock together with a reference pin, the clock pin of the register whose arrival lies nearest
the mean arrival over all the clock's registers at every corner, and every ``set_input_delay`` and
``set_output_delay`` counts from the edge at that pin. Before the tree is built it returns the
clock alone, and synthesis and placement count from the ideal edge. For example, the front end's
data must reach the ``fe_`` pins within 300 ps of the edge's mean arrival at the port registers.
The chip must therefore balance the front end's launching registers against the block's port
registers rather than against the ``clk`` pin. A chip flow that reads the hand-off SDC itself needs
that file beside it.

Timing views
------------

The Liberty views hold the block as one cell, ``openbill_icd``, at the slow, typical and fast
corners, in the functional mode. They were written from the routed block with its functional
SDC, less the ``set_driving_cell`` line, so every arc starts at the block's pin and the chip's
own drivers and loads apply. Each port's arcs count against the ``clk`` or ``axi_clk`` pin with
the block's insertion delay inside them. The insertion delays and pin capacitances below are read
from the views that ``make handoff`` wrote from release 1.4's layout. The slack figures were read
back on release 1.1's views at commit 5b8a170, under a small top and beside the routed block
(``runs/handoff_reading.rst``), and were not repeated for releases 1.3 and 1.4. The script that writes the
views and the constraints that it reads are the same in both releases.

The block is timed with 5% OCV (``set_timing_derate -early 0.95`` and ``-late 1.05`` in its
SDC). The tool that writes the views puts those derates into the timing checks and leaves them
out of every delay, and a derate in the session that writes the views does not change that. The
chip must therefore derate the block's delay arcs itself, and only those:

====================================================  =====================  ===================
Arcs of the block                                     At the chip            Derate in the views
====================================================  =====================  ===================
Clock to output (``pcs_*``, ``s_axi_*``)              0.95 early, 1.05 late  none
Input setup and hold, clock period and pulse width    none                   5% OCV
Insertion delay at ``clk`` and ``axi_clk``            from the table below   none
====================================================  =====================  ===================

A chip-wide ``set_timing_derate -early 0.95`` and ``set_timing_derate -late 1.05`` does exactly
this, because without ``-cell_check`` it scales cell and wire delays and leaves the checks alone.
A chip that derates by library cell gives the block the same factors as cell delays::

    set_timing_derate -cell_delay -early 0.95 [get_lib_cells */openbill_icd]
    set_timing_derate -cell_delay -late 1.05 [get_lib_cells */openbill_icd]

The block must never get a ``-cell_check`` derate, since its checks would then carry the OCV
twice, and the hold checks would come out optimistic (by 7.2 ps at ``fe_eq[0]`` at the slow corner
of release 1.1's views). A chip that runs with another OCV than 5% takes its own factors for the
delay arcs. The checks keep the block's 5%.

Read with these derates, release 1.1's views gave the routed block's own slack to within 0.35
ps. Setup came out pessimistic by that much at most, and hold equalled the block's to the 0.01 ps
of the views' tables (fast corner 0.13 ps pessimistic). Without the derates the clock-to-output
arcs were 12 to 21 ps optimistic in both setup and hold. The table gives the slack of
``pcs_data[0]`` on release 1.1's layout and views, with an output delay of 0 and 5 fF against the
``clk`` pin, in ps:

=======  =====  =============  ===========  ==================
Corner   Check  Routed block   View alone   View with derates
=======  =====  =============  ===========  ==================
slow     setup  274.16         295.00       273.82
slow     hold   373.13         393.19       373.13
typical  setup  390.66         405.95       390.32
typical  hold   275.28         290.19       275.28
fast     setup  454.06         466.52       453.91
fast     hold   221.66         233.61       221.53
=======  =====  =============  ===========  ==================

The insertion delay that the views give at each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``) is that of the routed tree without OCV, and a derate at the chip does not
reach it, because the timer takes it as the block's internal latency and not as an arc. The chip's
clock tree must be balanced against the derated figures, which are the earliest insertion times
0.95 and the latest times 1.05. In ps, for a rising edge at the pin with no slew:

=======  ==================  ==================  ==================  ==================
Corner   ``clk``, view       ``clk``, derated    ``axi_clk``, view   ``axi_clk``, derated
=======  ==================  ==================  ==================  ==================
slow     257.4 to 313.7      244.6 to 329.4      159.2 to 188.5      151.2 to 197.9
typical  194.2 to 238.0      184.5 to 249.9      123.6 to 142.9      117.4 to 150.0
fast     160.4 to 196.7      152.4 to 206.5      104.6 to 117.8      99.3 to 123.7
=======  ==================  ==================  ==================  ==================

A chip clock tree balanced against release 1.3's views must be balanced again. At the slow
corner the derated range on ``clk`` now starts 11.0 ps and ends 6.9 ps later, and that on
``axi_clk`` starts 6.8 ps earlier and ends 8.0 ps later, since the trees' trunk buffers are LVT. The views' figures lie below the insertion in
section Clocks, which counts the BUFx2 that the block's constraints put on each clock pin (28 to
30 ps on ``clk`` at the slow corner, read on release 1.1) and takes the mean of each register's
early and late arrival. The views start at the pin and leave the driver to the chip.

The clock pins' capacitance in the views is the upper end of the routed clock net from the pin to
the first buffer of the tree: 4.95 fF on ``clk`` and 7.75 fF on ``axi_clk`` at the slow corner,
5.15 and 7.94 fF at the typical one, and 5.45 and 8.24 fF at the fast one.

The views hold the functional mode with scan held off, so ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` have no arcs, and the chip must time scan from the shift-mode SDC on
the netlist. The reset pins have setup and hold checks against their own clocks, but the views
leave out the SDC's bound on them and its hold exception, so their arcs are tighter than the
block's own timing. The memories have typical views only, and every corner reads them with a 10%
derate.

Test pins and scan
------------------

=================  ===  =====  ==================================================================
Pin                Dir  Width  Function
=================  ===  =====  ==================================================================
``scan_en``        in   1      shift enable, opens the unit and coefficient clock gates
``test_mode``      in   1      bypasses the reset synchronizers, opens the control, holding and
                               memory clock gates, and enables ``scan_out``
``scan_in``        in   16     chain inputs
``scan_out``       out  16     chain outputs, low while ``test_mode`` is low
=================  ===  =====  ==================================================================

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` must be held low, and the
functional constraints hold them at zero. ``scan_out`` then stays low, because each chain's output
passes an AND gate with ``test_mode``.

To shift, ``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns in phase. Every
clock gate is then open, and ``rst_n`` and ``axi_rst_n`` act directly as synchronous resets. There
are 16 chains, and a chain holds flops of one clock only.

=========  =========  ==========================================
Chains     Clock      Flops in each
=========  =========  ==========================================
0 to 14    clk        1,632 (1,633 in chains 1, 3, 4, 6, 8, 9, 11, 13, 14)
15         axi_clk    1,007
=========  =========  ==========================================

The chains hold 25,496 flops and 175 lockup latches. Every scan flop passes its inverted output to
the next, so a chain inverts once for each flop, and a pattern comes out of a chain of odd length
inverted. The chains are stitched after clock tree synthesis, by location and clock arrival, and
their order is given by the flow's chain report (``build/flow/scan_chains.txt``), not by the RTL.
Where a hop would miss hold in shift, a lockup latch (``scan_lockup_*``, transparent while the
launching clock is low) stands between the two flops. It passes the bit on within the same clock,
so it adds neither a shift clock nor an inversion, and the report lists it in front of the flop it
feeds. ``make check_scan`` shifts a pattern through every chain of the routed netlist. Capture
with ``test_mode`` high and ``scan_en`` low has no constraints of its own.

Power
-----

The block's supply pins are its M7 straps, one VDD and one VSS strap in each pitch.

========================  ============================================================
Supply pins               Releases 1.0 to 1.4
========================  ============================================================
Layer and direction       M7, north to south over the full height of the die
Width                     0.544 um, with 0.48 um between a VSS strap and the VDD strap
                          east of it
Pitch for each rail       2.7 um
Straps                    89 VDD and 89 VSS, the first VDD strap centred at x = 4.965 um
                          and the first VSS strap at x = 3.941 um
Feed points               712 for each rail
========================  ============================================================

The chip's grid is on M8 and M9. We assume that its M8 straps cross the block from west to east
every 20 um for each rail, VDD at y = 10, 30, ... 150 um and VSS at y = 20, 40, ... 160 um in the
block's coordinates, and that every crossing of an M8 strap with an M7 strap of the same rail
carries a via. Those crossings are the feed points of the block's IR analysis
(``signoff/feed_points.toml``, written from the routed layout by ``make feed_points``). The block
must therefore be placed with its lower edge on the centre line of one of the chip's VSS straps,
so that the first VDD strap crosses it 10 um higher. In x it can sit anywhere, since every M7
strap crosses every M8 strap. A placement that moves the M8 straps in y moves the feed points, and
the drop figures below then no longer hold. The 2% limit is the block's share of the drop, and the
chip's own grid adds to it.

The table gives the power of the three bench runs on release 1.4's final netlist with extracted
parasitics (``make power``, as ``make check_power`` reports it). The full run sends every codeword
through pass two, the partial run has every codeword converge in pass one, and the idle run keeps
the link up with no codewords. The SRAM macros have a typical Liberty view only. Their power is
therefore the same at both corners and is an estimate.

=======  ============================  ============================  =====================
Load     Standard cells at SS (mW)     Standard cells at TT (mW)     Macros (mW, estimate)
=======  ============================  ============================  =====================
Full     36.29                         43.90                         95.08
Partial  13.51                         15.50                         46.89
Idle     2.26                          1.34                          5.84
=======  ============================  ============================  =====================

At SS (0.63 V, 100 C), the corner of the specification's targets, the partial run's standard-cell
power is 37.2% of the full run's and the idle run's 6.2%, against limits of 60% and 12%.

Sign-off's IR check takes the power of the full workload at the corner that the locked limits
name, adds 2 mW to each SRAM macro, feeds each rail at its feed points and reports the worst
static drop. The limits now name SS. Every drop figure rests on the macros' typical-only power and
is an estimate.

==============================  =======  ==========  ================  ================
Sign-off run                    Layout   Corner      VDD               VSS
==============================  =======  ==========  ================  ================
Fifth whole run                 1379bbd  TT, 0.7 V   2.004% (14.0 mV)  below 2%
Power and IR checks alone       1379bbd  SS, 0.63 V  2.35% (14.8 mV)   2.15% (13.6 mV)
Sixth and seventh whole runs    cb5c97c  SS, 0.63 V  1.54% (9.7 mV)    1.44% (9.0 mV)
Release 1.1 record run          74516bb  SS, 0.63 V  1.50% (9.4 mV)    1.44% (9.1 mV)
Release 1.3 record run          ca02a02  SS, 0.63 V  1.85% (11.7 mV)   1.43% (9.0 mV)
Release 1.4, ``make signoff``   1daf5e0  SS, 0.63 V  1.58% (9.95 mV)   1.43% (9.04 mV)
==============================  =======  ==========  ================  ================

The first two rows are on the earlier grid, with M7 straps every 5.4 um. There the drop at SS lay
at the check-node memories on the north edge, above the last VDD feed row at y = 150 um, and most
of it along the M7 straps between that row and the memories, so cb5c97c has twice the straps
(``runs/ir_and_idle_power.rst``). Every layout since keeps that grid. In release 1.4's run, the
whole ``signoff run`` of ``make signoff`` on a clean checkout of the release commit
(``runs/release_1_4.rst``), the worst VDD drop sits at a macro's clock buffer on the north edge at
(114.6, 161.2) um and the worst VSS drop at a check-node memory (``u_decoder.u_store.g_macro[6]``)
at (148.4, 153.5) um. Sign-off's power at SS for the whole block on the full workload, macros
included, is 161.52 mW in that run (an estimate).

What is open
------------

* The SRAM macros have typical views only. Their timing is derated by 10%, and their power and
  every drop figure are estimates. The GDS holds them as empty cells under their LEF names, since
  the kit has no layout for them, and sign-off's DRC and LVS took them from their LEF pins. The
  chip must merge the memories' own layouts.
* Sign-off's DRC deck ran on 85 of the die's 425 windows, and 83,509 markers in 12 rules that
  stock ASAP7 blocks also break were not judged (release 1.4's run). ASAP7 has no LVS deck,
  and sign-off's LVS traced the metal and vias to the cells' pins without extracting devices. The
  kit has no antenna rules.
* The power figures leave out glitches, because the activity comes from a simulation without cell
  delays.
* The Liberty views leave the 5% OCV out of their clock-to-output arcs and insertion delays,
  which the chip must derate as section Timing views says. They hold the functional mode only,
  so the scan pins and ``test_mode`` have no arcs.