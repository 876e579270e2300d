Reading the hand-off views
==========================

The views read here are those of the layout of commit 2e22668, as ``make final`` wrote them into
the build folder (``final.gds``, ``final.lef``, ``final_slow.lib``, ``final_typical.lib``,
``final_fast.lib``, ``final.v``, ``final.spef`` and the two SDCs). ``make handoff`` copies them
with a header line and writes stand-alone SDCs, which were made by hand here (section Constraints),
so it was not run, and the power reports were not copied. Each view was read once, as a user at the
chip would read it, in a fresh session of the layout tool with OpenROAD's commands, at one or two
threads a session. Those sessions were one-off scripts and are not part of the project. This
reading supersedes the earlier one on the layout of commit 1379bbd.

Layout and abstract
-------------------

KLayout reads the GDS as one top cell, ``openbill_icd``, of 247.05 x 164.70 um. The four memory
masters are empty cells, as the flow streams them.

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

The clock and reset pins stand between x = 118.7 and 119.0 um, at the middle of the north edge,
and every signal pin lies where the pin table of the integration notes puts it. Each supply pin is
a set of 89 straps of 0.544 um, one every 2.7 um for each rail, over the full height. The first
VDD strap is centred at x = 4.965 um and the first VSS strap at x = 3.941 um, and each strap is
written as its full-height rectangle and a 0.032 um piece at each end (267 shapes a rail). Under
the chip's M8 straps every 20 um that gives the 712 feed points of each rail. The obstruction is
one rectangle over the whole outline on every layer from M1 to M7 (and on the threshold-implant
layers), and there is none on M8 or M9, where the chip's grid runs. The signal pins lie on the
outline inside that rectangle, so the chip's router can reach them only from outside the block.

Timing views
------------

Each corner's Liberty was read under a small top that instantiates the block. The clocks were
740.7 and 1481.4 ps, with 22 ps of setup and 8 ps of hold uncertainty, and propagated. An input
delay of 0 was set on ``fe_eq[0]`` and an output delay of 0 with 5 fF on ``pcs_data[0]``, both
against the ``clk`` port. The routed block was timed with the same lines added to the
constraints that the view is written from (the functional SDC up to its port budgets, without
the driving cells), one corner a session, on its extracted parasitics. The input arc is the
setup and hold check at ``fe_eq[0]``, and the output arc the clock-to-output delay of
``pcs_data[0]``. Slack in ps:

=======  =====  ===============  =============  ===============  =============  =============
Corner   Check  Input, routed    Input, view    Output, routed   Output, view   Output, view
                                                                                with 5% OCV
=======  =====  ===============  =============  ===============  =============  =============
slow     setup  804.61           804.61         313.53           332.40         313.09
slow     hold   -175.62          -175.62        339.51           357.61         339.33
typical  setup  802.92           802.92         414.28           428.39         413.87
typical  hold   -152.39          -152.39        254.37           268.15         254.34
fast     setup  799.95           799.95         468.89           480.66         468.76
fast     hold   -138.14          -138.14        207.74           218.96         207.61
=======  =====  ===============  =============  ===============  =============  =============

The hold slack of ``fe_eq[0]`` is negative only because this reading counts the input from the
clock port, while the port register's clock comes 287 ps later at the slow corner. The input
arcs equal the routed timing at every corner. The clock-to-output arcs leave out the 5% OCV
derate that the routed timing applies, so read alone they are 11 to 19 ps optimistic in both
setup and hold. With ``set_timing_derate -early 0.95`` and ``-late 1.05`` at the top they come
within 0.5 ps of the routed timing, on the pessimistic side. The same derate given as
``-cell_delay`` on the block's library cell alone gives the same slack to 0.01 ps.

The clock pins' capacitance in the views is the upper end of the routed clock port's own net
(its wire and the input of the first buffer of the tree), in fF:

=======  ===========  ===============  ===============  ===============
Corner   ``clk``      ``clk``          ``axi_clk``      ``axi_clk``
         view         routed           view             routed
=======  ===========  ===============  ===============  ===============
slow     5.270        4.695 to 5.271   6.952            6.377 to 6.953
typical  5.465        4.903 to 5.468   7.147            6.586 to 7.150
fast     5.763        5.193 to 5.767   7.445            6.875 to 7.449
=======  ===========  ===============  ===============  ===============

Of the 226 pins, 186 have arcs, at every corner. The views are written in the functional mode
with scan held off, so ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have none, and the
chip must time scan from the shift-mode SDC on the netlist. The six AXI address and data bits
that the register map does not read have none either. The reset inputs have setup and hold checks
against their own clocks, but the views leave out the SDC's bound on them and its hold exception
(the tool warns that it leaves out exceptions with ``-to``), so their arcs are tighter than the
block's own timing.

The memories have typical models only, which every corner reads with the constraints' 10%
derate. No arc read here passes through a memory. The block's
internal slack at the slow and fast corners, which the views do not show, rests on those models
and is an estimate.

Derates in the views
--------------------

The view SDC (``final_view_slow.sdc`` and the others) is the functional SDC with its
``set_driving_cell`` line blanked, and it has no other driving cell, so no arc carries the
clock port's driver. It keeps the block's derates (``-early 0.95`` and ``-late 1.05``, and 0.90
and 1.10 on the memories). To see where they end up, each corner's view was written again in the
scratch folder from the same database and SDC, first as the flow writes it, then with variants.
Files were compared line for line after the tool's header line:

==============================================================  ==================
Variant (derates of 0.95 early and 1.05 late)                   Flow's view
==============================================================  ==================
As ``flow/timing_view.tcl`` writes it                           identical
``-cell_delay`` and ``-net_delay`` derates added after the SDC  identical
``-clock`` and ``-data`` derates added                          identical
``-scene`` of the session's one scene instead of ``-corner``    identical
``unset_timing_derate`` before writing                          102 of 126 inputs
                                                                differ, no output
==============================================================  ==================

The view writer therefore puts the derates into the checks (setup, hold, minimum period and
pulse width) and into nothing else. The clock-to-output arcs of all 100 outputs and the clock
pins' insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) are the same with the
derates as without. The insertion in the views is the routed tree's without derate. For ``clk``
at the slow corner the view gives 248.75 to 296.50 ps, and the routed tree with its derate
236.31 to 311.32 ps, which is the view's figure times 0.95 and 1.05. A derate at the top does not
reach these figures, since the timer reports them as the block's internal latency and not as an
arc. Giving ``-cell_check`` derates to the block at the top counts the derate twice in the
checks: it moved the input setup slack by 4.3 ps (pessimistic) and the hold slack by 8.4 ps
(optimistic) at the slow corner.

So the views cannot carry the derate from the session that writes them, and the integration
notes (section Timing views) now say how the chip must derate the block instead.

Netlist and parasitics
----------------------

The netlist links in the timer with 128,243 instances (without fill and taps), 133,931 nets and
226 ports, and no missing cell. Each of the SPEF's 133,052 nets found its net, without a warning.
The 884 driver pins that are left without parasitics drive nothing: 691 complement-carry outputs
of full adders and 188 unused read-data bits of the memories sit on nets with no load (879 nets
of a driver alone), and 5 outputs have no net. Every net with a load has its parasitics.

Constraints
-----------

``make final`` copies the committed SDCs into ``final_func.sdc`` and ``final_shift.sdc``
unchanged, so they still source the sign-off helper. The stand-alone copies are written only by
``make handoff``, so ``flow/handoff_sdc.tcl`` was run by hand for each mode into the scratch
folder, and ``flow/handoff_slack.tcl`` compared each copy with the committed SDC on ``final.v``
and ``final.spef``, as ``make check_handoff_sdc`` does. With the slow, typical and fast corners
loaded the helper picks ``u_decoder.u_app_file.g_column[15].values[72]`` for ``clk`` (mean arrival
298.8, 224.7 and 185.4 ps) and ``u_axi_regs.coef_word[24][17]`` for ``axi_clk`` (202.2, 152.3 and
125.9 ps). Each copy has no ``source`` and read without a warning, and its worst slack per clock,
check and corner equals that of the committed SDC, to the 0.1 ps that the table keeps. Some of
the figures, in ps:

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  Setup ``clk``        Setup ``axi_clk``    Hold ``clk``         Hold ``axi_clk``
=====  ======  ===================  ===================  ===================  ===================
func   slow    10.0                 11.8                 23.6                 33.7
func   fast    172.9                330.1                7.2                  10.9
shift  slow    7034.7               6981.9               23.6                 33.7
shift  fast    7489.9               7480.0               7.2                  10.9
=====  ======  ===================  ===================  ===================  ===================

The timer's constraint check (``check_setup``) lists the two reset pins without an input delay and
the first stages of the reset synchronizers as unconstrained endpoints, under the committed file
and its copy alike. The bound on them is a ``set_max_delay`` from the pin, which is still timed:
546.5 ps of slack from ``rst_n`` and 1353.5 ps from ``axi_rst_n`` at the slow corner. The failing
case of the comparison (``make check_handoff_sdc_bad``) was not run on this layout.

What was not read
-----------------

The views were not read in another timer or in a chip-level router, and no wire was routed to
the LEF's pins. ``make handoff`` was not run for this reading. It ran later inside ``make signoff``
on a clean checkout of the release commit 18cadf6, which rebuilt this layout: there the LEF,
netlist and Liberty views equal the files read here after their one header line, the SPEF is the
same file, the folder holds the nine power reports and a manifest of 18 files, and the stand-alone
SDCs passed their comparison with the committed ones.
