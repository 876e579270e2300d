Sign-off on the layout of 2e22668
=================================

The leakage recovery of commit 2e22668 changes only cell thresholds on the routed database of
cb5c97c, so ``make flow`` and ``make final`` rebuilt the layout from its stage 14, at eight threads.
The idle ratio and the recovery itself are in ``idle_power_breakdown.rst``. This record covers
sign-off on that layout, the first gate-level runs of the memory collision check, and
``make signoff`` from a clean checkout.

Judging the layout
------------------

Sign-off's timing, corner, power and drop groups ran first, on their own
(``signoff run --only slack,corners,power,ir -j 6``, 25 minutes), and passed:

==========================  ====================  ====================
Figure                      cb5c97c (seventh)     2e22668 (four groups)
==========================  ====================  ====================
Setup, func, SS             +13.6 ps              +6.4 ps
Hold, worst (shift, FF)     +5.5 ps               +5.1 ps
Power, workload at SS       185.5 mW              185.0 mW
Static drop VDD, VSS at SS  1.542%, 1.436%        1.545%, 1.436%
==========================  ====================  ====================

The worst setup path now runs from the LLR store's read data (``u_llr_store_0``, bit 23) into
the APP file. The flow's own timing puts every endpoint at 10.0 ps or more, and sign-off's differs
on memory paths, whose views are typical only and take the constraints' 10% derate. The project's
own checks on the layout passed: ``check_slvt`` (6.4%), ``check_equivalence`` (proved, 35 s),
``check_clocks`` (``clk`` 315.8 ps insertion and 32.4 ps skew at SS, ``axi_clk`` 204.1 and 3.9 ps),
``check_floorplan``, ``check_feed_points`` (712 points a rail, unchanged) and ``check_scan``
(16 chains).

The memory collision check at gate level
----------------------------------------

The check in the testbench's register-file models (commit 985a3da) first met sign-off's
gate-level runs in ``signoff run --only lock,design,bench,coverage,mutants,gatesim -j 4``. Lock,
design, bench (15 of 15), coverage (99.8% of lines, 99.4% of branches) and mutants (28 of 30,
17 of 20 in control) passed, and gatesim failed all 22 runs, each in its variant with every flop
started at one::

    BENCH FAIL: openbill_icd_tb.dut.u_u_ffe_store_0.u_macro: read and write at address 127 at 370

At the first clock edge, before reset reaches them, the flops that drive the FFE store's ports
hold their power-up state, here all ones, so both ports are enabled at address 127. That state is
not behaviour of the design, and the three variants with random start states passed. The check
now starts at the first edge where both ports of a store are idle, as reset leaves them, and a run
whose ports are never idle fails at its end rather than passing unchecked (commit d6759d2). The
collision case drives one address at both ports before the first idle edge and must pass, and a
new bad case that never idles must fail. ``signoff run --only bench,gatesim -j 6`` on that change,
with its two flags still initialised at their declaration (moved into the initial block for the
lint before the commit), passed: bench 15 of 15, gatesim 22 of 22.

make signoff from a clean checkout
----------------------------------

The release commit 18cadf6 was cloned afresh, with ``build/`` a link to an empty folder under the
cache and an empty ``HOME``, and ``make signoff`` ran whole at the defaults (eight layout threads,
eight sign-off jobs). It passed in 73 min 38 s: 13 min for the level to GDS and its views (7 min for the
leakage recovery), then 60 min 36 s for the whole sign-off run in the background beside the
hand-off and the own checks. The power model's build (27.5 min) and the three power runs
(25 min) inside ``make handoff`` set that time; the whole sign-off run took 37.4 min.

==========================  ======  ==========================================================
Step                        Result  Figures
==========================  ======  ==========================================================
make final                  pass    setup +10.0 ps SS, hold +7.1 ps FF, 128,226 cells, 60.9%
make handoff                pass    views, power reports, manifest; stand-alone SDCs time as
                                    the committed ones
signoff run (whole)         PASS    29 passed, 5 not applicable (37.4 min)
check_clocks                pass    ``clk`` 315.8 ps insertion, 32.4 ps skew, 341.0 ps latest
                                    late arrival at SS; ``axi_clk`` 204.1 ps, 3.9 ps
check_slvt                  pass    6.4% (8,249 of 128,226)
check_power                 pass    idle 11.4%, partial 41.0% at SS
check_scan                  pass    16 chains, two seeds
check_xstate                pass    four-state run and random start
check_memory_models         pass    both simulators
check_equivalence           pass    proved, 27 s
check_floorplan             pass    15 of 15 items
check_feed_points           pass    712 points a rail, equal to the committed file
==========================  ======  ==========================================================

Sign-off's figures in that run: setup +6.4 ps (func, SS), hold +5.1 ps (shift, FF) and +6.8 ps
(func, FF), clock latency 299.6 ps and skew 30.7 ps, power 185.0 mW on the workload at SS, static
drop 1.545% on VDD (9.74 mV) and 1.436% on VSS at SS, bench 15 of 15, gatesim 22 of 22, coverage
99.8% of lines and 99.4% of branches, mutants 28 of 30 and 17 of 20, drc on 85 of 425 windows with
0 violations (78,545 markers in 12 stock-block rules not judged), lvs clean, goals 6 of 6.

Every figure equals the README's, which came from the build of 2e22668 in the working folder.
The build files equal that build's byte for byte (synthesized netlist, routed and final DEF,
final netlist, SPEF, LEF, the three Liberty views, the power reports) except the GDS. The GDS
differs in 1,638 bytes, all in the date stamps of the library and of its 272 structures; with
those left out, both files hash the same. The GDS writer stamps the time of writing, so a rebuilt
GDS never matches byte for byte; the flow does not yet write fixed stamps.

Record and release runs
-----------------------

On the same build, ``signoff run signoff/openbill_icd.toml --release --record`` stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``, so the two ran apart, each whole at twelve jobs. ``--record`` gave SIGNOFF PASS (28 passed,
the record check itself not applicable while it writes, 34 min) and wrote ``runs/signoff.csv``:
setup slack 0.006437 ns, hold slack 0.005106 ns and power 184.986 mW replace the seventh run's
0.013646 ns, 0.005538 ns and 185.466 mW, and every other figure stayed. ``--release`` then read
that record and gave the release verdict (33 min)::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. Its figures are those of the ``make signoff`` run above.
