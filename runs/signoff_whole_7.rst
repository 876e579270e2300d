Sixth and seventh whole sign-off runs
=====================================

Both ran ``signoff run signoff/openbill_icd.toml -j 8 --record`` on the layout of ``make final``
at commit cb5c97c: the supply grid with M7 straps every 2.7 um (grid E of
``ir_and_idle_power.rst``) and the leakage recovery, with power and IR judged at SS under the
locked limits. The sixth took 38 minutes and ended SIGNOFF FAIL on a single item: its ``ir``
check passed both rails, and failed only because the pending row for the earlier drop on VDD
had nothing left under it. The row was removed (cfd9e69), and the seventh ran on that commit
with the layout unchanged.

The seventh run's check lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  crossings    4 of 4 items passed, 181 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  bench        15 of 15 items passed, 387 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  equiv        6 of 6 items passed, 686 s
    PASS  coverage     3 of 3 items passed, 705 s
    PASS  rtl          6 of 6 items passed, 901 s
    PASS  electrical   13 of 13 items passed, 1071 s
    PASS  parasitics   3 of 3 items passed, 1078 s
    PASS  slack        36 of 36 items passed, 1082 s
    PASS  corners      11 of 11 items passed, 1082 s
    PASS  macros       19 of 19 items passed, 1149 s
    PASS  gatesim      22 of 22 items passed, 1347 s
    PASS  power        4 of 4 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1725 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  exceptions   3 of 3 items passed, 2056 s
    PASS  constrained  19 of 19 items passed, 2057 s
    PASS  clocks       16 of 16 items passed, 2057 s
    PASS  sdc          21 of 21 items passed, 2058 s
    PASS  mutants      2 of 2 items passed, 2111 s
    PASS  routing      6 of 6 items passed, 2257 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS openbill_icd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The seventh run took 38 minutes, and its verdict is SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge (record wrote
``runs/signoff.csv``). The drop at SS:

::

    pass drop/VDD: 1.5422 % (at most 2), 9.72 mV at _171782_ (114.561, 161.19)
    pass drop/VSS: 1.4357 % (at most 2), 9.04 mV at u_decoder.u_store.g_macro[6].u_rf.u_macro (148.445, 153.504)

Figures of the run: setup slack +13.6 ps (``func``, SS), hold +5.5 ps (FF); clock latency
299.6 ps and skew 30.7 ps; power 185.5 mW at SS on the full workload (macros included, an
estimate); lines 99.8%, branches 99.4%; mutants 93.3% and 85% in control; 106,573 synthesized
cells; die 40,689 um2 at an aspect of 1.5; 0 router and 0 DRC markers in the windows judged.

Sign-off's verdict is not the whole of sign-off for this block. The project's own power check
(``make check_power``) fails on the same layout: the idle run's standard-cell power is 12.1% of
the full run's at SS, against 12% (``signoff/pending``, row ``power_ratios``). The DRC deck ran
on 85 of 425 windows, and 78,545 markers in 12 rules that stock blocks also break were not
judged.
