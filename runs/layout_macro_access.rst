Macro pin access at detailed routing
====================================

The first layouts turned the macros so that their pins faced the logic to the north or south:
the check-node macros R90 along the north edge, and the FFE history, transmit history and
soft-symbol macros R270 along the south edge. Placement, the clock trees and global routing
went through, but detailed routing stopped. The router found no access point (DRT-0073) on 379
pins of the FFE and transmit history macros. With those two stood upright, 7,171 markers were
left at the pins of the check-node and soft-symbol macros.

The macros' pins are M4 squares with the supply bars 24 nm behind each one, and the transmit
history macro has a blockage over its whole area. A pin on a north or south edge can then be
reached only by vias that break the end-of-line rules. Along its own M4 track from the east or
west it can be reached.

Every macro now stands upright, in pairs that face each other across a channel of rows, the
left one mirrored so that its pins face east. The floorplan check accepts pins facing east or
west. With that change the same flow routed with no marker:

===================  ==============  =============
Figure               Turned macros   Upright pairs
===================  ==============  =============
Router markers       7,171           0
Setup WNS at SS      -               +12.2 ps
Hold WNS at FF       -               +7.6 ps
Routed cells         -               128,693
===================  ==============  =============

The detailed route takes about 20 s at 8 threads. The run that found the fault was made on a
copy of the tree at the RTL of commit 964682f, the fixed one is ``make final`` on commit 9d5dc84.
