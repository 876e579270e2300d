Sign-off of release 1.1
=======================

Release 1.1's layout was first built at commit 74516bb, the three levers together (the ungated
root, the scan order after the clock tree and the leaf threshold stage), and judged there by a
whole sign-off run with ``--record``. The release commit 5b8a170 adds that record
(``runs/signoff.csv``), the release targets' check and the run records, and changes no file that
the layout is built from. This record covers the three sign-off runs.

Record run on the candidate
---------------------------

``signoff run signoff/openbill_icd.toml --record -j 6`` ran on the candidate's build beside its
power runs and gave SIGNOFF PASS in 96 minutes: 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record were not applicable. The lock check found no locked files
beside that working folder and compared nothing, so it was judged in the runs below. The run
wrote ``runs/signoff.csv``:

==========================  ===================  ===================
Figure                      Release 1.0          Release 1.1
==========================  ===================  ===================
Setup, worst (func, SS)     +6.4 ps              +12.4 ps
Hold, worst (shift, FF)     +5.1 ps              +6.1 ps
Hold, func at FF            +6.8 ps              +9.2 ps
Power, workload at SS       185.0 mW             161.7 mW
Static drop VDD, VSS at SS  1.545%, 1.436%       1.496%, 1.437%
Synthesized cells           106,573              106,165
Placed cells                128,226              126,602
Cell area                   20,212.8 um2         20,164.0 um2
Wire length                 -                    1,152,210 um
==========================  ===================  ===================

The worst setup path at SS now runs from the FFE history's read data (``u_ffe_store_1``) into
the re-detect unit's load register, where release 1.0's ran from the LLR store's. Sign-off's own clock figures were 305.8 ps of ``clk`` latency and 34.7 ps of skew. The
mutant draw changed with the new RTL: 28 of 30 caught and 16 of 20 in control, with survivors 4,
24, 97, 98, 100 and 104. The DRC deck ran on 85 of 425 windows with no violation, and 80,753
markers in 13 rules that stock blocks also break were not judged.

make signoff from a clean checkout
----------------------------------

The repository was cloned afresh beside the working folder, so that the lock check finds the
locked files, with ``build/`` a link to an empty folder under the cache. ``make final`` ran there
first at commit c60932d, whose layout inputs equal the release commit's, while the record run
was still going. The clone was then brought to the release commit 5b8a170 (a clean checkout,
``git status`` empty), and ``make signoff SIGNOFF_JOBS=10`` ran with an empty ``HOME``. Its own
``make final`` rebuilt nothing, since no input of a stage had changed. The synthesized netlist,
the scan-stitched, routed and recovered DEFs and the recovered netlist equal the candidate's byte
for byte (SHA-256 compared).

``make signoff`` passed. Its checks took 98.6 minutes: the whole sign-off run in the background
(60.8 minutes, ``SIGNOFF PASS``, 29 passed, among them lock and the record check against the
committed figures, 24 of 24), and beside it the hand-off views with the power model's build and
the three power runs, then the own checks one after another.

==========================  ======  ==========================================================
Step                        Result  Figures
==========================  ======  ==========================================================
make final                  pass    nothing rebuilt; setup +10.0 ps SS, hold +9.3 ps FF
                                    (func), 126,602 cells, 60.8% routed
make handoff                pass    views, power reports, manifest; stand-alone SDCs time as
                                    the committed ones
signoff run (whole)         PASS    29 passed, 5 not applicable (60.8 min)
check_clocks                pass    ``clk`` 322.4 ps insertion, 28.1 ps skew, 348.5 ps latest
                                    late arrival at SS; ``axi_clk`` 212.0 ps, 5.9 ps
check_slvt                  pass    6.7% (8,455 of 126,602)
check_power                 pass    idle 8.3%, partial 40.4% at SS
check_release               pass    idle 8.29%, full load 36.272 mW; routed cells 126,602
                                    OPEN, listed in ``signoff/pending``
check_scan                  pass    16 chains, 25,180 flops and 233 lockup latches, two seeds
check_xstate                pass    four-state run and random start
check_memory_models         pass    both simulators
check_equivalence           pass    proved, 55 s
check_floorplan             pass    15 of 15 items
check_feed_points           pass    712 points a rail, equal to the committed file
==========================  ======  ==========================================================

The whole run's figures equal the record run's: setup +12.4 ps (func, SS), hold +6.1 ps
(shift, FF) and +9.2 ps (func, FF), power 161.7 mW, static drop 1.496% on VDD and 1.437% on VSS,
bench 15 of 15, gatesim 22 of 22, coverage 99.8% of lines and 99.4% of branches, mutants 28 of 30
and 16 of 20, drc with no violation, lvs clean, goals 6 of 6. The power reports equal those of the
candidate's ``make power``.

The record that the release commit holds came from the candidate's build, whose layout this
build repeats byte for byte, and this run's record check found every figure within its bound.
The record and release runs were later repeated on this build in that order (last section).

Release run
-----------

``signoff run signoff/openbill_icd.toml --release -j 10`` then ran on the same build, into a
folder of its own, and read the committed record. It gave the release verdict in 65 minutes::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run had the project's own row ``release_routed_cells`` in ``signoff/pending``, the routed cell
count that misses the release's own target.

Record and release runs after ``make signoff``
----------------------------------------------

The first release run above read a record written on the candidate's build. Both runs were
therefore repeated on the build of ``make signoff``, in the order that a release asks for, with
the clone checked out at the release commit 5b8a170 (``git status`` empty) and an empty
``HOME``. Each ran alone on the machine's sign-off jobs, into a folder of its own.

``signoff run signoff/openbill_icd.toml --record -j 10`` gave SIGNOFF PASS in 68 minutes, with 28
checks passed, and lock, frozen, antenna, rebuilt, levels, faults and record not applicable. The
lock check compared all three locked items and passed. The ``runs/signoff.csv`` it wrote equals
the committed one byte for byte, so every figure above stands::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS openbill_icd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/openbill_icd.toml --release -j 10`` then read that record and gave SIGNOFF
PASS in 65 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2822 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record's: setup +12.4 ps, hold +6.1 ps, 161.7 mW, 106,165 synthesized
cells, 20,164 um2 of cell area and 1,152,210 um of wire. The release's own row
``release_routed_cells`` stood in ``signoff/pending`` as before.


Repeated on a later machine, with sign-off 1.6d
-----------------------------------------------

The build folders of the runs above were not kept. The release was later rebuilt and judged
again on a fresh machine of the same kind, with sign-off 1.6d. A fresh clone of commit 87631e4, whose layout inputs equal the release commit's (``git
diff 5b8a170 87631e4`` touches records, documents, unit benches and two check scripts only), had
``build/`` linked to an empty folder under the cache, and ``make signoff SIGNOFF_JOBS=10`` ran
there with an empty ``HOME``. It passed in 93 minutes, 25 of them the layout from synthesis to the
hand-off views and 69 the checks, the whole sign-off run among them (40 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff passed

Every figure equals release 1.1's: the flow's setup +10.0 ps at SS and hold +9.3 ps at FF,
126,602 cells and 20,164.0 um2; sign-off's setup +12.36 ps and hold +6.10 ps, 161.7 mW and the
bench's 255.91 cycles and 490; ``clk`` 322.4 ps of insertion and 28.1 ps of skew at SS,
``axi_clk`` 212.0 and 5.9 ps; SLVT 6.7%; idle 8.3% and partial 40.4% at SS, full load
36.272 mW, routed cells open at 126,602; 16 chains with 25,180 flops and 233 lockup latches;
equivalence proved in 36 s; floorplan 15 of 15. ``runs/reports/power_summary.rpt`` equals the
new build's byte for byte, and ``make layout_picture`` rewrote ``doc/layout.png`` unchanged.

The clone was then brought to commit 2ea62d2 (records, the tools include and the reset bench's
netlist run; no layout input changed), and ``signoff run signoff/openbill_icd.toml --release -j
10`` ran on the same build, into a folder of its own, with an empty ``HOME``. It read the
committed record and gave SIGNOFF PASS in 37 minutes, with the same figures::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1723 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS openbill_icd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --record`` was not repeated there, since the whole run's record check found all 24
figures within the committed record. ``make check_resets_netlist``, which is not in the release
commit's ``make signoff``, ran by hand on the same build's netlist and passed
(``resets_at_idle.rst``).
