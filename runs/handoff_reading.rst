Reading the hand-off views
==========================

The hand-off views of the layout of commit 1379bbd were written by ``make handoff`` (commits
6777698 and 52b5c25) on a copy of that layout, at four threads. The final databases and the
power reports were passed to make as old (``-o``), so no layout stage and no power run was
repeated. Each view was then read once, as a user at the chip would read it, in a fresh session
of the layout tool with OpenROAD's commands. Those sessions were one-off scripts and are not part
of the project.

Layout and abstract
-------------------

KLayout reads the GDS as one top cell, ``openbill_icd``, of 247.05 x 164.70 um. The four memory
masters are empty cells, as the flow streams them.

The LEF gives a block of the same size with 226 signal pins and the two supply pins. Read beside
the routed database, its 496 pin shapes are the layout's own, shape for shape (name, direction,
use, layer and rectangle). The sides and layers are those of the plan:

======================================================  ===============  ===========  =====
Pins                                                    Shapes           Side         Layer
======================================================  ===============  ===========  =====
``fe_`` front end                                       34               west         M4
``tx_`` transmit symbols                                5                west         M4
``pcs_`` PCS stream                                     43               east         M4
``s_axi_`` AXI4-Lite                                    106              north        M5
``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``          4                north        M5
``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``   34               south        M5
``VDD``, ``VSS``                                        45 straps each   full height  M7
======================================================  ===============  ===========  =====

The clock and reset pins stand between x = 118.7 and 119.0 um, at the middle of the north edge.
Each supply pin is a set of 45 straps of 0.544 um, one every 5.4 um, over the full height. The
obstruction is one rectangle over the whole outline on every layer from M1 to M7 (and on the
threshold-implant layers), and there is none on M8 or M9, where the chip's grid runs. The signal
pins lie on the outline inside that rectangle, so the chip's router can reach them only from
outside the block.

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
slow     setup  794.39           794.39         258.59           279.88         257.94
slow     hold   -166.51          -166.51        383.26           403.86         383.27
typical  setup  798.33           798.33         382.93           398.57         382.57
typical  hold   -145.84          -145.84        280.65           295.59         280.41
fast     setup  794.33           794.33         450.57           463.02         450.24
fast     hold   -134.94          -134.94        224.69           236.73         224.50
=======  =====  ===============  =============  ===============  =============  =============

The hold slack of ``fe_eq[0]`` is negative only because this reading counts the input from the
clock port, while the port register's clock comes 245 ps later at the slow corner. The input arcs equal the routed
timing at every corner. The clock-to-output arcs leave out the 5% OCV derate that the routed
timing applies, so read alone they are 12 to 21 ps optimistic in both setup and hold. With the
same derate on the block's instance at the top (``set_timing_derate -early 0.95`` and
``-late 1.05``) they come within 0.7 ps of the routed timing, on the pessimistic side. A top
that times the block from these views must therefore apply its OCV derate to the block too.

The clock pins' capacitance in the views is the upper end of the routed clock port's own net
(its wire and the input of the first buffer of the tree), in fF:

=======  ===========  ===============  ===============  ===============
Corner   ``clk``      ``clk``          ``axi_clk``      ``axi_clk``
         view         routed           view             routed
=======  ===========  ===============  ===============  ===============
slow     5.144        4.569 to 5.145   6.790            6.215 to 6.791
typical  5.339        4.778 to 5.342   6.985            6.424 to 6.988
fast     5.637        5.067 to 5.641   7.283            6.713 to 7.287
=======  ===========  ===============  ===============  ===============

Of the 226 pins, 186 have arcs. The views are written in the functional mode with scan held off,
so ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have none, and the chip must time
scan from the shift-mode SDC on the netlist. The six AXI address and data bits that the register
map does not read have none either. The reset inputs have setup and hold checks against their
own clocks, but the views leave out the SDC's bound on them and its hold exception (the tool
warns that it leaves out exceptions with ``-to``), so their arcs are tighter than the block's own
timing.

The memories have typical models only, which every corner reads with the constraints' 10%
derate. No arc read here passes through a memory, since every port is registered. The block's
internal slack at the slow and fast corners, which the views do not show, rests on those models
and is an estimate, as are the macro figures of the power reports.

Netlist and parasitics
----------------------

The netlist links in the timer with 128,935 instances (without fill and taps), 134,622 nets and
226 ports, and no missing cell. Each of the SPEF's 133,739 nets found its net, without a warning.
The 893 driver pins that are left without parasitics drive nothing: 695 complement-carry outputs
of full adders and 188 unused read-data bits of the memories sit on nets with no load (883 nets
of a driver alone), and 10 outputs have no net. Every net with a load has its parasitics.

Constraints
-----------

The stand-alone SDCs name the registers that the sign-off helper picks on this layout with the
slow, typical and fast corners loaded: ``u_decoder.u_app_file.g_column[16].values[217]`` for
``clk`` (mean arrival 290.0, 218.0 and 179.9 ps) and ``u_axi_regs.coef_word[3][12]`` for
``axi_clk`` (200.1, 150.7 and 124.7 ps). The helper picks the same two with the slow and fast
corners alone. Each file has no ``source`` and read without a warning in a fresh session on the
handed-over netlist and SPEF, and its worst slack per clock, check and corner equals that of the
committed SDC, to the 0.1 ps that the table keeps (``make check_handoff_sdc``). Some of the
figures, in ps:

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  Setup ``clk``        Setup ``axi_clk``    Hold ``clk``         Hold ``axi_clk``
=====  ======  ===================  ===================  ===================  ===================
func   slow    10.0                 32.1                 21.7                 34.7
func   fast    184.0                347.5                5.7                  8.6
shift  slow    7047.5               6989.3               21.7                 33.9
shift  fast    7478.3               7497.6               5.7                  8.6
=====  ======  ===================  ===================  ===================  ===================

The check failed, as it must, on a copy of the functional SDC without the reference registers
(``make check_handoff_sdc_bad``), which counts the budgets from the clock ports: setup slack of
``clk`` at the slow corner became -256.5 ps.

What was not read
-----------------

The views were not read in another timer or in a chip-level router, and no wire was routed to
the LEF's pins. The power reports were copied, not rerun. They come from ``make power`` on the
layout of commit d71703f, which the README records as the same layout bit for bit.
