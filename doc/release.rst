openbill-icd release 1.0
========================

Release 1.0 is commit 18cadf6. Its layout is the one that ``make final`` first built at commit
2e22668, the finer leakage recovery on the routed layout of cb5c97c. A clean checkout of the release
commit rebuilds it byte for byte but for the GDS's date stamps: the synthesized netlist, the routed
and final DEF, the final netlist, SPEF, LEF, Liberty views and power reports have the same SHA-256
as the build of 2e22668, and the two GDS files differ only in the dates of the library and its
structures. The RTL is that of the freeze at 2372453. Commits after the release are listed under
"After release 1.0".

What was run
------------

``make signoff`` ran whole from a fresh clone of the release commit, with ``build/`` a link to an
empty folder and an empty ``HOME``, at eight layout threads and eight sign-off jobs, and passed in
73 min 38 s. It builds the level to GDS, starts the whole ``signoff run`` in the background, and
runs ``make handoff`` and the project's own checks beside it. On the same build, ``signoff run
signoff/openbill_icd.toml --record`` then wrote the figures to ``runs/signoff.csv``, and ``signoff
run --release`` applied the release bars, which compare the figures with that record. The three runs
are recorded in ``runs/signoff_2e22668.rst``, with each step's result and time.

The figures of release 1.0, all from that ``make signoff`` run unless named otherwise:

=====================================  ==========================  ==================================
Figure                                 Limit                       Release 1.0
=====================================  ==========================  ==================================
Setup slack, ``clk`` at SS             0                           +6.4 ps (sign-off), +10.0 ps (flow)
Hold slack, every corner and mode      0                           +5.1 ps (shift, FF), +6.8 ps (func,
                                                                   FF)
Insertion delay at SS                  380 ps                      ``clk`` 315.8 ps, ``axi_clk`` 204.1 ps
Skew at SS                             60 ps                       ``clk`` 32.4 ps, ``axi_clk`` 3.9 ps
SLVT share                             32%                         6.4%
Idle power, of the full load at SS     12%                         11.4% (4.16 of 36.57 mW)
Partial-load power, of the full load   60%                         41.0% (14.98 of 36.57 mW)
Static drop at SS                      2% a rail                   VDD 1.545%, VSS 1.436%
Throughput                             256 cycles a codeword       255.91
Latency                                580 cycles                  490
Coverage, lines and branches           90%                         99.8%, 99.4%
Mutants caught, all and control        26 of 30, 14 of 20          28 of 30, 17 of 20
Die                                    3:2, frozen                 247.05 x 164.70 um
Cells                                  about 80,000 planned        106,573 synthesized, 128,226 routed
Sign-off                               SIGNOFF PASS                SIGNOFF PASS, 29 checks, and
                                                                   SIGNOFF PASS with ``--release``
=====================================  ==========================  ==================================

The hand-off views are in ``build/handoff`` after ``make handoff``: GDS, LEF, Liberty at the
slow, typical and fast corners, netlist, SPEF, stand-alone SDCs of ``func`` and ``shift``, the
power reports and a manifest of SHA-256 sums. The integration notes say how the chip uses them.

What was not run or is judged only in part
------------------------------------------

- Sign-off's drc check judges 85 of the layout's 425 windows, and leaves 78,545 markers in 12
  rules inside the stock cell and memory blocks unjudged.
- The memories have typical views only, so the timing of paths through them at the slow and fast
  corners, their power and every drop figure are estimates. The power figures leave out glitches,
  since the activity comes from a simulation without cell delays.
- The power runs (``make power``, about an hour) run in ``make signoff`` and by hand, not in CI.
- The hand-off views were read back once, as a user at the chip would (``runs/handoff_reading.rst``),
  not in another timer or a chip-level router.

Open items
----------

Nothing is open in ``signoff/pending``. The points below are limits of the release, not misses
against a target:

- The synthesized netlist has 106,573 cells against the plan's estimate of about 80,000 (the
  trial synthesis record gives the causes); sign-off's size check allows 1.5 times the plan.
- The Liberty views carry the 5% OCV in their checks only. The chip must derate the block's delay
  arcs and balance its clock tree against the derated insertion, as the integration notes say
  (section Timing views).
- During core reset the AXI port still completes accesses to ``clk``-domain registers, with SLVERR
  and no effect.
- Release 1.0's GDS writer stamps the time of writing into the library and each structure, so a
  GDS rebuilt at the release commit matches the released one in content but not byte for byte.
  Later commits write no stamps (see below).

After release 1.0
-----------------

Later commits add tests and drop the GDS's time stamps. No file that the placed and routed layout
is built from changes (RTL, constraints, layout scripts or the tools include), so the layout of
record and every figure above stand:

- The decoder's unit bench runs in the project simulator as well as in Verilator
  (``make decoder-unit``), and a unit bench of the syndrome tests every syndrome that lies inside
  one group of eight checks; both run in CI (``runs/unit_benches.rst``). The syndrome bench kills
  a probe mutation (the zero test leaving out one group) that the decoder bench missed; the RTL
  is unchanged.
- A bare ``make`` builds the layout.
- The GDS is written without time stamps, so a rebuild repeats it byte for byte; its geometry
  equals the released GDS's, and sign-off's drc and lvs checks pass on it
  (``runs/gds_without_stamps.rst``); the whole sign-off was not rerun on it.
