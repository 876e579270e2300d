Release 1.0 rebuilt from its commit
===================================

Release 1.0 must stay buildable from its commit 18cadf6 after release 1.1. The repository was
cloned afresh, checked out at 18cadf6 (``git status`` empty), and ``build/`` linked to an empty
folder under the cache. ``make final`` then ran with an empty ``HOME`` at the default eight layout
threads, at a lower scheduling priority beside a sign-off run, and passed in 45 minutes. It built
every stage from synthesis to the GDS and the timing views. ``make check_slvt`` and
``make check_clocks`` ran on the result.

Release 1.0's build folder no longer exists, so the rebuild is compared with the figures that
release 1.0's records give and with its committed layout picture:

===============================  ===============================  ==========================
Figure                           Release 1.0 records              Rebuild at 18cadf6
===============================  ===============================  ==========================
Setup, ``func`` at SS (flow)     +10.0 ps                         +10.0 ps
Hold, ``func`` at FF (flow)      +7.1 ps                          +7.1 ps
Routed cells                     128,226                          128,226
Cell area, utilization           20,212.8 um2, 60.9%              20,212.8 um2, 60.9%
SLVT share                       6.4% (8,249 cells)               6.4% (8,249 cells)
``clk`` at SS                    315.8 ps insertion, 32.4 ps      315.8 ps, 32.4 ps
                                 skew
``axi_clk`` at SS                204.1 ps, 3.9 ps                 204.1 ps, 3.9 ps
Layout picture                   ``doc/layout.png`` at 18cadf6    equal byte for byte
===============================  ===============================  ==========================

The picture was made from the rebuild's ``final.png`` with the command of the release's
``make layout_picture``, written to a scratch file rather than over the committed one. The
sign-off run, the power runs and the hand-off views of release 1.0 were not repeated on the
rebuild.
