Reading the hand-off views
==========================

The views read here are those of release 1.1, as ``make handoff`` wrote them from the layout
built at commit 5b8a170 (``openbill_icd.gds``, ``.lef``, ``_slow.lib``, ``_typical.lib``,
``_fast.lib``, ``.v``, ``.spef``, ``_func.sdc``, ``_shift.sdc``, the power reports and the
manifest), beside the routed database of the same build (``final.odb``, ``final.spef`` and the
view SDCs ``final_view_*.sdc``). Each view was read once, as a user at the chip would read it, in
a fresh session of the layout tool with OpenROAD's commands, at one or two threads a session.
Those sessions were one-off scripts and are not part of the project. This reading supersedes the
one on the layout of commit 2e22668 (release 1.0), and the last section puts the main figures of
the two side by side.

Every file in the folder matches its sum in the manifest (18 files). After their one header line,
the LEF, the netlist and the three Liberty views equal the build's ``final.*`` files, and the GDS
and SPEF are the same files.

Layout and abstract
-------------------

KLayout reads the GDS as one top cell, ``openbill_icd``, of 247.05 x 164.70 um. The four memory
masters are empty cells, as the flow streams them, and the top holds the 17 memories (8, 6, 2
and 1 of the four sizes).

The LEF gives a block of the same size with 226 signal pins (126 inputs and 100 outputs) and the
two supply pins. Read beside the routed database, its 760 pin shapes are the layout's own, shape
for shape (name, direction, use, layer and rectangle). The sides and layers are those of the
plan:

======================================================  ===============  ===========  =====
Pins                                                    Shapes           Side         Layer
======================================================  ===============  ===========  =====
``fe_`` front end                                       34               west         M4
``tx_`` transmit symbols                                5                west         M4
``pcs_`` PCS stream                                     43               east         M4
``s_axi_`` AXI4-Lite                                    106              north        M5
``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``          4                north        M5
``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``   34               south        M5
``VDD``, ``VSS``                                        89 straps each   full height  M7
======================================================  ===============  ===========  =====

The clock and reset pins stand between x = 118.7 and 119.0 um, at the middle of the north edge.
Each pin group lies where the pin table of the integration notes put it for release 1.0, except
the PCS pins, which now lie between y = 41.2 and 45.2 um (pin centres) where release 1.0's
reached 54.5 um. Within each group the pin placer, which runs the same script on the new netlist,
has put the pins in another order. Compared with the pin stage of a rebuild of release 1.0 from
its release commit 18cadf6, which gives release 1.0's ranges, 155 of the 192 pins that the placer
places have moved, among them ``clk`` and ``rst_n``, which changed places (``clk`` is now at x =
118.86 um and ``rst_n`` at 118.96 um). The 34 scan and test pins, which the script places by
itself, have not moved. The integration notes said that the pins were those of release 1.0, and
they now say what changed.

Each supply pin is a set of 89 straps of 0.544 um, one every 2.7 um for each rail, over the full
height. The first VDD strap is centred at x = 4.965 um and the first VSS strap at x = 3.941 um,
and each strap is written as its full-height rectangle and a 0.032 um piece at each end (267
shapes a rail). Under the chip's M8 straps every 20 um that gives the 712 feed points of each
rail. All of this is as in release 1.0. The obstruction is one rectangle over the whole outline
on every layer from M1 to M7 (and on the threshold-implant layers), and there is none on M8 or
M9, where the chip's grid runs. The signal pins lie on the outline inside that rectangle, so the
chip's router can reach them only from outside the block.

Timing views
------------

Each corner's Liberty was read under a small top that instantiates the block. The clocks were
740.7 and 1481.4 ps, with 22 ps of setup and 8 ps of hold uncertainty, and propagated. An input
delay of 0 was set on ``fe_eq[0]`` and an output delay of 0 with 5 fF on ``pcs_data[0]``, both
against the ``clk`` port. The routed block was timed with the same lines added to the
constraints that the view is written from (``final_view_CORNER.sdc`` up to its port budgets,
which is the functional SDC without the driving cells), one corner a session, on its extracted
parasitics. The input arc is the setup and hold check at ``fe_eq[0]``, and the output arc the
clock-to-output delay of ``pcs_data[0]``. Slack in ps:

=======  =====  ===============  =============  ===============  =============  =============
Corner   Check  Input, routed    Input, view    Output, routed   Output, view   Output, view
                                                                                with 5% OCV
=======  =====  ===============  =============  ===============  =============  =============
slow     setup  772.18           772.18         274.16           295.00         273.82
slow     hold   -152.31          -152.31        373.13           393.19         373.13
typical  setup  787.19           787.19         390.66           405.95         390.32
typical  hold   -135.94          -135.94        275.28           290.19         275.28
fast     setup  788.09           788.09         454.06           466.52         453.91
fast     hold   -130.53          -130.53        221.66           233.61         221.53
=======  =====  ===============  =============  ===============  =============  =============

The hold slack of ``fe_eq[0]`` is negative only because this reading counts the input from the
clock port, while the port register's clock comes 290.6 ps later in the hold check at the slow
corner. The input arcs equal the routed timing at every corner. The clock-to-output arcs leave
out the 5% OCV derate that the routed timing applies, so read alone they are 12 to 21 ps
optimistic in both setup and hold (11 to 19 ps on release 1.0). With ``set_timing_derate -early
0.95`` and ``-late 1.05`` at the top they come within 0.35 ps of the routed timing. Setup, and
hold at the fast corner, come out 0.13 to 0.35 ps pessimistic. Hold at the slow and typical
corners equals the routed slack to the 0.01 ps of the view's tables (at the slow corner the view
is 0.002 ps on the optimistic side, 373.131 against 373.129 ps). The same derate given as
``-cell_delay`` on the block's library cell alone gives the same slack to 0.001 ps.

The clock pins' capacitance in the views is the upper end of the routed clock port's own net
(its wire and the input of the first buffer of the tree), in fF:

=======  ===========  ==================  ===========  ==================
Corner   ``clk``      ``clk``             ``axi_clk``  ``axi_clk``
         view         routed              view         routed
=======  ===========  ==================  ===========  ==================
slow     5.7859       5.2100 to 5.7859    6.6385       6.0626 to 6.6385
typical  5.9829       5.4186 to 5.9829    6.8354       6.2712 to 6.8354
fast     6.2819       5.7082 to 6.2819    7.1344       6.5607 to 7.1344
=======  ===========  ==================  ===========  ==================

Of the 226 pins, 186 have arcs at every corner (102 inputs and 84 outputs). The views are written
in the functional mode with scan held off, so ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` have none, and the chip must time scan from the shift-mode SDC on the netlist. The
six AXI address and data bits that the register map does not read have none either. The reset
inputs have setup and hold checks against their own clocks, but the views leave out the SDC's
bound on them and its hold exception (the tool warns that it leaves out exceptions with ``-to``),
so their arcs are tighter than the block's own timing.

The memories have typical models only, which every corner reads with the constraints' 10%
derate. No arc read here passes through a memory. The block's internal slack at the slow and
fast corners, which the views do not show, rests on those models and is an estimate.

Derates in the views
--------------------

The view SDC is the functional SDC with its ``set_driving_cell`` line blanked, and it has no
other driving cell, so no arc carries the clock port's driver. It keeps the block's derates
(``-early 0.95`` and ``-late 1.05``, and 0.90 and 1.10 on the memories). To see where they end
up, each corner's view was written again in the scratch folder from the same database and SDC,
first as the flow writes it, then with variants. Files were compared line for line after the
tool's header line:

==============================================================  ==================
Variant (derates of 0.95 early and 1.05 late)                   Flow's view
==============================================================  ==================
As ``flow/timing_view.tcl`` writes it                           identical
``-scene`` of the session's one scene instead of ``-corner``    identical
``-cell_delay`` and ``-net_delay`` derates added after the SDC  identical
``-clock`` and ``-data`` derates added                          identical
``unset_timing_derate`` before writing                          102 of 126 inputs
                                                                differ, no output
==============================================================  ==================

This holds at all three corners. The 102 inputs that differ are every input with arcs, and in
them only the setup and hold checks and, on the two clock pins, the minimum period and pulse
width change. The view writer therefore puts the derates into the checks and into nothing else.
The clock-to-output arcs of the 84 outputs that have arcs and the clock pins' insertion
(``min_clock_tree_path`` and ``max_clock_tree_path``) are the same with the derates as without.
The insertion in the views is the routed tree's without derate. For ``clk`` at the slow corner
the view gives 257.42 to 301.49 ps for a rising edge with no slew, the routed tree without derate
gives the same to 0.01 ps, and the routed tree with its derate gives 244.55 to 316.56 ps, which
is the view's figure times 0.95 and 1.05. At the top, the clock latency that the timer reports
through the block's pin (``report_clock_latency -include_internal_latency``) is the same with
and without the derates, since the timer takes these figures as the block's internal latency
and not as an arc. Giving ``-cell_check`` derates to the block at the top counts the derate twice
in the checks. At the slow corner it moved the input setup slack of ``fe_eq[0]`` by 2.7 ps
(pessimistic) and the hold slack by 7.2 ps (optimistic), and by 3.4 and 6.4 ps at the typical
corner and 3.5 and 6.1 ps at the fast one. It left the output arcs alone.

The figures agree with what the integration notes say of the derates (section Timing views), so
that advice stands, with this layout's figures in its tables.

The insertion that ``make check_clocks`` gives in the integration notes' section Clocks (322.4 ps
at SS on ``clk``) is higher than the view's, and does not contradict it. That check reads the
whole functional SDC, whose BUFx2 driving cell on the clock port adds 27.9 ps to the earliest and
30.4 ps to the latest arrival at the slow corner (read here by adding that line to the view SDC),
and it takes each register's mean of early and late arrival. The views start at the pin, and
leave the driver to the chip.

Netlist and parasitics
----------------------

The netlist links in the timer with 126,619 instances (the 126,602 routed cells without fill and
taps, and the 17 memories), 132,621 nets and 226 ports, and no missing cell. Each of the SPEF's
131,643 nets found its net, without a warning. The 980 driver pins that are left without
parasitics drive nothing. Of them, 790 complement-carry outputs of full adders and 188 unused
read-data bits of the memories sit on nets with no load (978 nets of a driver alone), and 2
full-adder outputs (one complement carry, one complement sum) have no net. Every net with a load
has its parasitics.

Constraints
-----------

``make handoff`` wrote the stand-alone SDCs and compared each with the committed SDC on the
hand-off netlist and SPEF (``make check_handoff_sdc``), in the release build. Its reports were
read here. With the slow, typical and fast corners loaded ``at_mean_arrival`` picked
``u_decoder.u_app_file.g_column[6].values[137]`` for ``clk`` (mean arrival 306.1, 229.0 and 187.8
ps) and ``u_axi_regs.coef_word[25][21]`` for ``axi_clk`` (209.8, 158.2 and 130.8 ps), in both
modes. Neither copy has a ``source`` line, and each read without a warning here as well. The
worst slack per clock, check and corner of each copy equals that of the committed SDC, to the
0.1 ps that the table keeps. Some of the figures, in ps:

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  Setup ``clk``        Setup ``axi_clk``    Hold ``clk``         Hold ``axi_clk``
=====  ======  ===================  ===================  ===================  ===================
func   slow    10.0                 11.2                 26.5                 30.3
func   fast    191.8                326.9                9.3                  10.2
shift  slow    4735.2               6769.4               26.5                 28.2
shift  fast    4875.7               7375.7               6.6                  10.2
=====  ======  ===================  ===================  ===================  ===================

Shift setup on ``clk`` has about 2.3 ns less than on release 1.0 (7034.7 ps) because its worst
path now ends at a lockup latch (``scan_lockup_67`` at the slow corner), which takes the bit on
the falling edge, half a period after launch.

The timer's constraint check (``check_setup``) lists, in the functional mode, the two reset pins
without an input delay and the first stages of the reset synchronizers as unconstrained
endpoints, under the committed file and its copy alike. The bound on them is a ``set_max_delay``
from the pin, which is still timed: 557.6 ps of slack from ``rst_n`` and 1366.3 ps from
``axi_rst_n`` at the slow corner under the stand-alone copy. In the shift mode the check lists
nothing.

The failing case of the comparison was run by hand on these views, in the steps that ``make
check_handoff_sdc_bad`` takes: the reference pins were stripped from the stand-alone functional
copy, and ``flow/handoff_slack.tcl`` read it on the hand-off netlist and SPEF. Its table differs
from the committed SDC's in 9 of its 12 slack lines (setup on ``clk`` at the slow corner -262.9 ps against
+10.0), so the comparison fails on it, as it must.

Beside release 1.0
------------------

=============================================================  ==================  ==================
Figure                                                         Release 1.0         Release 1.1
                                                               (2e22668)           (5b8a170)
=============================================================  ==================  ==================
``clk`` insertion in the slow view, no slew (ps)               248.8 to 296.5      257.4 to 301.5
The same, derated 0.95 and 1.05 (ps)                           236.3 to 311.3      244.6 to 316.6
``axi_clk`` insertion in the slow view, derated (ps)           153.3 to 183.4      159.8 to 193.3
Clock-to-output optimism of a view read alone (ps)             11 to 19            12 to 21
View with 5% OCV against the routed block (ps)                 within 0.5          within 0.35
``-cell_check`` at the top, slow, ``fe_eq[0]`` hold (ps)       8.4 optimistic      7.2 optimistic
``clk`` and ``axi_clk`` pin capacitance, slow view (fF)        5.270, 6.952        5.786, 6.639
Pins with arcs                                                 186 of 226          186 of 226
Netlist instances                                              128,243             126,619
Driver pins without parasitics, all without load               884                 980
=============================================================  ==================  ==================

The release 1.0 column is quoted from the earlier reading of this record, not read again.

What was not read
-----------------

The views were not read in another timer or in a chip-level router, and no wire was routed to
the LEF's pins. The GDS was read only for its top cell, size and memory masters, not shape by
shape. The power reports in the folder were checked against the manifest only, and their figures
are those of the integration notes' section Power, from ``make power``. ``make handoff`` and
``make check_handoff_sdc`` were not run again for this reading, and their reports from the
release build stand in for them. ``make check_handoff_sdc_bad`` was not run as a make target,
only its steps by hand. Release 1.0's own LEF was not at hand, so its pin positions were taken
from a rebuild of its release commit at the pin stage, and its other figures from the earlier
reading.
