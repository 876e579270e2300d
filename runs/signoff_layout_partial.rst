Sign-off of the first routed layout, timing and layout groups
=============================================================

``signoff run signoff/openbill_icd.toml --only placement,macros,grid,routing,antenna,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 6`` on the layout of
``make final`` at commit 9d5dc84 took 31 minutes. Every check it ran passed:

::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  macros       19 of 19 items passed, 502 s
    PASS  electrical   13 of 13 items passed, 956 s
    PASS  parasitics   3 of 3 items passed, 959 s
    PASS  slack        36 of 36 items passed, 963 s
    PASS  corners      11 of 11 items passed, 963 s
    PASS  routing      6 of 6 items passed, 1176 s
    PASS  exceptions   3 of 3 items passed, 1831 s
    PASS  constrained  19 of 19 items passed, 1832 s
    PASS  clocks       16 of 16 items passed, 1832 s
    PASS  sdc          21 of 21 items passed, 1832 s
    SIGNOFF PARTIAL openbill_icd (not signed off): 12 passed; not applicable: antenna

Its figures, with extracted parasitics and the specification's derates and uncertainty:

====================================  ==========  ==========  ==========
Figure                                SS          TT          FF
====================================  ==========  ==========  ==========
Setup slack, ``func``                 +19.2 ps    +182.2 ps   +222.6 ps
Hold slack, ``func``                  +25.6 ps    +15.2 ps    +3.5 ps
Mean ``clk`` arrival                  302.6 ps    227.8 ps    188.2 ps
Mean ``axi_clk`` arrival              196.2 ps    149.3 ps    124.8 ps
====================================  ==========  ==========  ==========

Clock skew 33.3 ps, port-register skew 18.9 ps and clock-pin slew 34.8 ps at the typical corner.
Paths that touch the macros rest on their typical-only views and are estimates. Not run here:
the function and logic groups on the netlists (gate simulation, equivalence, structure,
crossings), power, IR drop, DRC and LVS.
