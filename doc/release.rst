openbill-icd releases
=====================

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

Release 1.1
-----------

Release 1.1 is commit 5b8a170. It recovers area and idle power on release 1.0's block and keeps
its function, outline, pin sides, macro placement, 16 chains and every limit of the
specification. Its layout is that of ``make final`` at commit 74516bb, which the release commit
rebuilds with the same synthesized netlist and routed DEF (their SHA-256 compared). Release 1.0
stays buildable from 18cadf6.

Four levers were planned. Three went in, and one was recorded as missed:

- The ungated root (RTL, commit a23ee5e). The control registers go behind a control gate opened
  from every unit's request a cycle ahead, the arrival holding stage's 64 data bits behind a gate
  on the port registers' valid, and each channel LLR and FFE history memory behind a gate of its
  own. Every new gate is open while its domain's reset is asserted and under ``test_mode``.
  Record: ``runs/idle_power_1_1.rst``.
- The scan order after the clock tree (commit b453200). The chains are stitched after the tree,
  leaf group by leaf group along release 1.0's serpentine, each group from the later to the
  earlier clock arrival at FF in shift, with a lockup latch on each hop that still misses the
  shift hold margin (233). Records: ``runs/census.rst``, ``runs/scan_order.rst``.
- The gated trees' leaves at LVT (commit e153d03). A stage on the routed layout, before the
  leakage recovery, moves them one at a time under setup, hold in both modes, insertion and
  skew. Record: ``runs/clock_leaves.rst``.
- Inverters after QN. Synthesis stores no register complement while every register keeps its
  name, in 13 attempts, so the synthesis script is unchanged. Record:
  ``runs/inverters_after_qn.rst``.

Figures of release 1.1 beside release 1.0's. Release 1.1's sign-off figures come from
``signoff run --record`` on the release build of ``make signoff`` (SIGNOFF PASS,
``runs/signoff.csv``, equal byte for byte to the record first written on the candidate's build),
and the own figures from ``make check_clocks``, ``make check_slvt``, ``make check_power`` and
``make check_scan`` on the same layout:

=====================================  ==========================  ======================  ======================
Figure                                 Limit or target             Release 1.0             Release 1.1
=====================================  ==========================  ======================  ======================
Setup slack, ``clk`` at SS             0                           +6.4 ps                 +12.4 ps
Hold slack, every corner and mode      0                           +5.1 ps (shift, FF)     +6.1 ps (shift, FF)
Insertion delay of ``clk`` at SS       380 ps                      315.8 ps                322.4 ps
Skew of ``clk`` at SS                  60 ps                       32.4 ps                 28.1 ps
``axi_clk`` insertion and skew at SS   380 and 60 ps               204.1, 3.9 ps           212.0, 5.9 ps
SLVT share                             32%                         6.4%                    6.7%
Full load, standard cells at SS        release 1.0's 36.57 mW      36.57 mW                36.27 mW
Idle, of the full load at SS           12%, release 1.1 10%        11.4%                   8.3%
Partial load, of the full load at SS   60%                         41.0%                   40.4%
Static drop at SS                      2% a rail                   1.545%, 1.436%          1.496%, 1.437%
Throughput                             256 cycles a codeword       255.91                  255.91
Latency                                580 cycles                  490                     490
Coverage, lines and branches           90%                         99.8%, 99.4%            99.8%, 99.4%
Mutants caught, all and control        26 of 30, 14 of 20          28 of 30, 17 of 20      28 of 30, 16 of 20
Gate-level runs                        every run                   22 of 22                22 of 22
Hold buffers, routed                   none set                    8,490                   5,632
Routed cells                           release 1.1 118,000         128,226                 126,602
Synthesized cells                      1.5 times 80,000            106,573                 106,165
=====================================  ==========================  ======================  ======================

What was run for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` ran whole on the candidate's build and gave SIGNOFF PASS, and the release
commit holds its figures. A fresh clone of the release commit, with ``build/`` a link to a folder
that started empty and an empty ``HOME``, then ran ``make signoff`` whole, which passed: the whole
sign-off run gave SIGNOFF PASS with every figure within the record, and every own check passed,
``make check_release`` with the routed cell count open. ``signoff run --release`` on the same build
gave SIGNOFF PASS. The layout in that clone was built at commit
c60932d, whose layout inputs equal the release commit's, and the clone was then brought to the release
commit, so ``make signoff`` rebuilt nothing. ``signoff run --record`` and then ``signoff run
--release`` ran again on that build, in that order, from the release commit: both gave SIGNOFF
PASS, and the record they wrote equals the committed ``runs/signoff.csv`` byte for byte. The runs
are in ``runs/signoff_1_1.rst``. The hand-off views of ``make handoff`` on that build were read
back as release 1.0's were (``runs/handoff_reading.rst``), and the integration notes give their
figures.

The pins keep release 1.0's edges, layers and groups, but the pin placer ordered them afresh
within each group for the new netlist, so most data pins, and ``clk`` and ``rst_n``, stand
elsewhere along their edge. A chip floorplan made from release 1.0's LEF must take release 1.1's
(integration notes, section Pins and layers).

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- The routed cell count, 126,602, misses the release's own 118,000 after three attempts: the scan
  order (the lever above), register polarity in synthesis, and a 15 ps skew bound on the clock
  tree (``runs/tree_skew_bound.rst``, 129,353 cells). The census bounds the planned levers at
  7,872 of the 10,226 cells to remove, and the hold buffers on flop data and macro inputs, which
  the skew between clock leaves also causes, remain. It stands in ``signoff/pending`` as
  ``release_routed_cells``.
- Mutants 4, 24, 97, 98, 100 and 104 survive sign-off's draw. Only 98 is new: 97, 100 and very
  likely 104 are release 1.0's survivors 100, 102 and 106 under new numbers. None can change an
  output of the block (``runs/mutant_survivors_1_1.rst``), and the argument for 100 rests on the
  schedule's margins rather than a proof. Mutant 98 holds both FFE history gates open in every
  cycle after reset, which no port shows. The canceller's unit bench now kills 97 and 100 at that
  unit's ports, the reset bench kills 98 at the gate enables, and the decoder's unit bench kills 4
  and 24 at two lanes by its check of the check-node store's writes, but unit benches do not count
  in sign-off's mutant check. 104 only adds store reads that the specification allows, and no test
  fails on it.
- The scan order by clock arrival doubles the chains' wire (144,207 um of hops against
  69,455 um), which makes the setup repair after stitching harder. An order by location inside
  each leaf group would likely keep hold and save the wire, and was not tried.
- The limits of release 1.0 above (typical-only memory views, the drc windows, the OCV in the
  Liberty checks only, AXI accesses during core reset) still hold.

After release 1.1
~~~~~~~~~~~~~~~~~

Later commits add tests, checks and records. No file that the layout is built from changes (RTL,
constraints, layout scripts or the synthesis and layout make include ``tools/tools.mk``; only the
simulator's include gained a netlist command line), so release 1.1's layout and every figure above
stand:

- A unit bench asserts both resets together at idle in functional mode, the case of review R2 that
  the locked bench leaves out. It checks that every new gate is closed when the pins fall and open
  at each reset edge, that every register reads its reset value after, and that the codewords
  from the first pair after ``rst_n`` come out right. It passes on the RTL in both simulators, and
  fails on a synchronizer behind the control gate and on a control gate not forced open by reset,
  the second of which the locked bench passes (``runs/resets_at_idle.rst``). It also fails on
  mutant 98, whose FFE history gates stay open at idle, and passes on the other five survivors
  (``runs/mutant_survivors_1_1.rst``). ``make check_resets_netlist`` runs it on the routed
  netlist too, with each gate read at its cell, in CI and in ``make signoff``; it passes on
  release 1.1's netlist at two seeds and fails on a copy with the FFE history gates held open
  (``runs/resets_at_idle.rst``). That run is zero-delay.
- The top-level smoke bench, which no step ran and which expected 8 lanes, now takes the lane
  count as a parameter and runs in CI's unit step. It passes at 2 lanes.
- The canceller's unit bench gets two cases, a prefetch in the launch cycle and run inputs that
  change outside ``start``, which kill mutants 100 and 97 (``runs/mutant_survivors_1_1.rst``).
- The decoder's unit bench checks every write of the check-node store at the macros' pins against
  the specification's address map and the check nodes' messages. It passes at 8, 4 and 2 lanes in
  both simulators and fails on mutants 4 and 24 at all three (``runs/mutant_survivors_1_1.rst``).
- The record and release runs were repeated on the release build (above), and the hand-off views
  read back.
- On a later machine with sign-off 1.6d, ``make signoff`` from an empty build folder at 87631e4
  (layout inputs equal to the release commit's) passed in 93 minutes, and ``signoff run
  --release`` on that build at 2ea62d2 gave SIGNOFF PASS. Every figure equals release 1.1's, and
  the power summary and the layout picture equal the committed ones byte for byte
  (``runs/signoff_1_1.rst``, last section).
- Release 1.0 was rebuilt from 18cadf6 in a fresh clone. Its slack, cells, area, thresholds,
  clock figures and layout picture equal release 1.0's records (``runs/release_1_0_rebuild.rst``).

Release 1.2 candidate (ECO 1), not released
-------------------------------------------

Release 1.2 adds the ``RESCUED`` counter at 0x020 and ``STATUS.REVISION`` (interface, section
Registers) by a functional ECO on release 1.1's finished database (the plan's section on the
RESCUED counter and ECO 1). The candidate was never released: release 1.3 builds the same
function from the RTL in a new layout, together with the transmit capture's fix, and the ECO's
patches and stages stay in the tree outside the build. They run at commit 23cf8ab, where the
targets named below exist.
``rtl/``, ``tb/`` and the block's flow scripts are release 1.1's, and ``make final`` at the
candidate rebuilt release 1.1's final DEF, GDS and picture byte for byte. ``eco/rtl.patch`` and
``eco/tb.patch`` are applied to copies under ``build/eco1``; ``make eco1`` synthesizes the
patched RTL, runs the ECO stages (``flow/eco1/``) and finishes the layout with the block's own
finish rules. Its sign-off configuration is ``signoff/openbill_icd_eco1.toml``, and
``make eco1_checks`` runs every own check on its build.

The ECO layout is that of ``make eco1`` at commit e9ee826; later commits change documents and
records only. It is not signed off: the whole sign-off run of the ECO's
configuration passed every check but ``record`` on the candidate's layout, and the whole run
with ``--record`` on the same build then gave SIGNOFF PASS (29 passed) and wrote the
configuration's rows to ``runs/signoff.csv``. ``make signoff`` from a clean checkout, and ``--release`` on either configuration,
have not run.

Figures of the ECO beside release 1.1's. The ECO's sign-off figures are from the whole run of
its configuration on the working build (``runs/eco1.rst``); its own figures from
``make eco1_checks`` on the same layout; release 1.1's are those above.

=====================================  ==========================  ======================  ======================
Figure                                 Limit or target             Release 1.1             ECO 1
=====================================  ==========================  ======================  ======================
Cells added, fill and taps aside       ECO 1: 500                  -                       343
Start cells moved or removed           ECO 1: none                 -                       none (96 resized to a
                                                                                           threshold twin)
Setup slack, ``clk`` at SS             0                           +12.4 ps                +12.6 ps
Hold slack, every corner and mode      0                           +6.1 ps (shift, FF)     +8.1 ps (shift, FF)
Insertion delay of ``clk`` at SS       380 ps                      322.4 ps                323.4 ps
Skew of ``clk`` at SS                  60 ps                       28.1 ps                 29.1 ps
``axi_clk`` insertion and skew at SS   380 and 60 ps               212.0, 5.9 ps           212.8, 6.2 ps
SLVT share                             32%                         6.7%                    6.9%
Full load, standard cells at SS        release 1.0's 36.57 mW      36.27 mW                36.35 mW
Idle, of the full load at SS           12%, ECO 1 10%              8.3%                    8.4%
Partial load, of the full load at SS   60%                         40.4%                   40.4%
Static drop at SS                      2% a rail                   1.496%, 1.437%          1.495% (VDD)
Throughput                             256 cycles a codeword       255.91                  255.91
Latency                                580 cycles                  490                     490
Coverage, lines and branches           90%                         99.8%, 99.4%            99.8%, 99.4%
Mutants caught, all and control        26 of 30, 14 of 20          28 of 30, 16 of 20      28 of 30, 16 of 20
Gate-level runs                        every run                   22 of 22                22 of 22
Scan chains, flops, lockup latches     16 chains                   16, 25,180, 233         16, 25,213, 233
Longest ``clk`` chain                  ECO 1: grows by no more     1,612                   1,644 (chain 2,
                                       than its new flops                                  1,611 + 33)
Routed cells                           -                           126,602                 126,945
=====================================  ==========================  ======================  ======================

What was run for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The patched bench on the patched RTL: all 11 runs pass in both simulators, the four-state and
  random-start runs pass, and every run fails on release 1.1's RTL. Seven mutants of the patched
  RTL (counting without bit 0, readable under ``CORE_RESET``, ``REVISION`` left 0, a write
  answered SLVERR, word 8 ORed with ``COEF8``, no reset, 0x024 mapped) each fail it; one of them
  is ``make eco1_bench_bad``.
- The ECO stages twice on the candidate, giving the same routed and final DEF byte for byte.
- Equivalence of the ECO's routed netlist with the patched RTL (``make eco1_equivalence``, in CI),
  and its bad case with the revision's read term left out, which gives a difference. With one
  counter bit's term left out the checker gives no answer rather than a difference, so that case
  is not a bad case; the counter's terms rest on the gate-level runs of the patched bench.
- The whole sign-off run of the ECO's configuration (29 passed, ``record`` failed for want of a
  row), then ``signoff run --record`` on the same build: SIGNOFF PASS, 29 passed, the block's
  rows of ``runs/signoff.csv`` unchanged (``runs/eco1.rst``).
- ``make eco1_checks`` on that build passed every own check: the hand-off views and their
  stand-alone SDCs, clocks at every corner, the SLVT share, the power runs and their ratios, the
  ECO's own targets against release 1.1's layout (``check_release``), the scan shift of all 16
  chains at two seeds and the chains against release 1.1's, both resets at idle on the routed
  netlist at two seeds (with ``eco/resets_tb.patch``, since the reset bench reads ``STATUS``),
  the four-state and random-start runs of the patched bench, the memory models, equivalence,
  the floorplan check and the feed points. ``make eco1_checks_bad`` on the same build: every
  bad case failed as it must but one. The revision's read term left out gave no answer from the
  equivalence checker (exit 2 after 261 s) at its default of four threads, where it must give a
  difference; at eight threads, as CI runs it (``make eco1_equivalence_bad EQUIV_THREADS=8``), it
  gave the difference in 205 s, there and in the CI dry run. That bad case is a listed miss.
- A CI dry run of ``.ci/run`` on a clean clone of e9ee826 with an empty ``HOME`` passed 26 of 26
  steps in 75 minutes, the ECO's route, its flow results, equivalence and bad case among them,
  while other runs shared the machine.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

- The candidate was not signed off: ``make signoff`` from a clean checkout and ``--release`` did
  not run on it, and release 1.3 replaced it.
- The equivalence bad case of the ECO (the revision's read term left out) is decided at eight
  threads and not at four, so ``make eco1_checks_bad`` fails on it at the default thread count.
- ``REVISION`` reads 1 under ``CORE_RESET`` too. The plan had the revision bits selected with
  the core out of reset; a constant field seemed the better reading, and the RTL, bench and ECO
  terms agree on it.
- The plan put the counter by the PCS port registers in the east. Release 1.1's placer had put
  the four counters by the AXI registers that read them, and the ECO puts the new one beside them,
  so its read nets are short and its clock leaves are twins of the FRAMING counter's.
- The limits of releases 1.0 and 1.1 still hold, and release 1.1's routed cell count stays open.

Release 1.3
-----------

Release 1.3 is commit b31281e. It mends a throughput fault of release 1.1 and builds the
``RESCUED`` counter and ``STATUS.REVISION`` of the release 1.2 candidate from the RTL, in a new
layout on release 1.1's outline, pin sides, macro placement, grid and flow.

- The transmit capture has a second reader of the transmit history (units, section
  ``icd_tx_capture``; the plan, sections Memories and Timeline and budgets). Release 1.1's
  canceller launched a run with no gap only when its start time was exactly 256 cycles after the
  previous run's, so at spacings from 257 to about 302 cycles, and at the full rate with
  occasional idle cycles, its backlog grew by 7 to 13 cycles a codeword until the arrival unit
  wrote a channel LLR slot that a late pass-one load was still reading. Now the seek reader
  prepares the next run's window while a run streams, and the next run follows with no gap at
  any spacing. The interface gives a latency bound under load of 836 cycles.
- The bench that the block is judged by is the locked bench with two patches (``bench/``): the
  ``RESCUED`` checks of the candidate and the spacing run (``+test=spacing``), which sends
  codewords that all need pass two with one to three idle cycles between them, at every spacing
  from 257 to 320 cycles, and at the full rate with an idle cycle after every fourth, and fails
  if a stream's latency climbs (``runs/throughput_bench.rst``). It fails on release 1.1's
  capture (``make check_spacing_bad``) and passes on release 1.3's, in both simulators.
- The flow times scan shift at every routed stage, and ``make check_flow_results`` fails on
  negative shift slack that ``signoff/pending`` does not list. The clock-leaf stage keeps its
  starting shift hold as its floor but never below zero, and stops on a layout whose shift hold
  starts negative (``runs/routed_shift_slack.rst``).
- The interface states eight outcomes that a reader had to guess before (late pairs before a
  disabled marker, the latency bound under load, ready on a busy AXI channel, when a codeword
  takes ``CTRL.PASS2_EN``, the start of SLVERR under core reset, pairs before ``E0 + 2``, the
  first handshake after an AXI reset, and a write caught by ``axi_rst_n``), and the design review
  names runs that exist for each case.

What was run for release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The spacing run fails on release 1.1's capture and passes on release 1.3's, in both
  simulators; the twelve bench runs take about 15 to 21 s together in Verilator
  (``runs/throughput_bench.rst``). The canceller's unit bench passes at three seeds and kills the
  mutant that lets the seek reader move under ``echo_hold`` (``runs/unit_benches.rst``).
- ``make final`` on the working build, then the whole ``signoff run --record`` on it: SIGNOFF
  PASS, 28 checks passed and 6 not applicable, the block's rows of ``runs/signoff.csv`` written
  (``runs/release_1_3.rst``).
- On the same build every own check of ``make signoff`` passed but one: the hand-off views,
  clocks at every corner, the SLVT share, the power runs and their ratios, the scan shift of all
  16 chains, both resets at idle on the routed netlist, the four-state run, the memory models,
  equivalence, the floorplan check and the feed points. ``check_release`` fails on the full-load
  power (36.576 against 36.566 mW) until ``signoff/pending`` lists it, as it now does.
- The routed results check in both modes and every bad case of the flow's checks on the same
  build (``check_flow_results_bad``, ``check_flow_results_shift_bad``, ``check_clock_leaves_bad``),
  and ``make check_spacing_bad``.
- ``make signoff`` from a clean clone of b31281e, with ``build/`` a link to an empty folder and
  an empty ``HOME``: the final DEF and GDS equal the working build's byte for byte, and every own
  check passed (the hand-off views, clocks, SLVT share, power, ``check_release`` with its two
  open rows, scan, both resets on the routed netlist, four-state run, memory models,
  equivalence, floorplan and feed points), in 103 minutes while a CI dry run and other layouts
  shared the machine. Its own whole sign-off run was killed by the kernel's out-of-memory killer.
- ``signoff run --release`` on that same build: SIGNOFF PASS (29 passed, the record among them), in 70 minutes. A plain whole run started
  beside it, with a raised out-of-memory score, was killed again, as intended, and was not
  repeated.
- A CI dry run of ``.ci/run`` on a clean clone of b31281e with an empty ``HOME`` passed 26 of 26
  steps in 69 minutes at six sign-off cores, beside the runs above. Later commits change
  documents, run records, the committed power summary and the reason of one open row, and move
  the simulator's name in the spacing run's bad case into the tools include (the case was run
  again on that commit and fails as it must); no layout input changed.

Figures of release 1.3 beside release 1.1's. Sign-off figures are from the whole run with
``--record`` on the build of ``make final`` at 6454c07, and the own figures from the
project's checks on the same build (``runs/release_1_3.rst``).

=====================================  ==========================  ======================  ======================
Figure                                 Limit or target             Release 1.1             Release 1.3
=====================================  ==========================  ======================  ======================
Setup slack, ``clk`` at SS             0                           +12.4 ps                +2.6 ps
Hold slack, every corner and mode      0                           +6.1 ps (shift, FF)     +3.8 ps (shift, FF)
Hold slack, functional at FF           0                           +9.2 ps                 +9.8 ps
Insertion delay of ``clk`` at SS       380 ps                      322.4 ps                325.1 ps
Skew of ``clk`` at SS                  60 ps                       28.1 ps                 43.1 ps
``axi_clk`` insertion and skew at SS   380 and 60 ps               212.0, 5.9 ps           209.5, 5.4 ps
SLVT share                             32%                         6.7%                    6.4%
Full load, standard cells at SS        release 1.0's 36.57 mW      36.27 mW                36.58 mW (open)
Idle, of the full load at SS           12%, release 1.1 10%        8.3%                    9.6%
Partial load, of the full load at SS   60%                         40.4%                   39.9%
Static drop at SS                      2% a rail                   1.50%, 1.44%            1.85%, 1.43%
Throughput                             256 cycles a codeword       255.91                  255.91
Latency, a codeword alone              580 cycles                  490                     490
Latency under load, spacing run        836 cycles                  grows without bound     565 at most
Coverage, lines and branches           90%                         99.8%, 99.4%            99.8%, 99.4%
Mutants caught, all and control        26 of 30, 14 of 20          28 of 30, 16 of 20      28 of 30, 16 of 20
Bench runs, gate-level runs            every run                   11, 22 of 22            12, 24 of 24
Scan chains, flops, lockup latches     16 chains                   16, 25,180, 233         16, 25,496, 175
Synthesized cells, routed cells        release 1.1: 118,000        106,165, 126,602        107,587, 126,963
                                       routed
Standard-cell area, utilization        -                           20,164.0 um2, 60.8%     20,337.9 um2, 61.2%
=====================================  ==========================  ======================  ======================

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

- Release 1.4 closes two items that release 1.3 left open: its full-load power, 36.576 mW
  against release 1.1's own bound of 36.566 mW, and the write caught by ``axi_rst_n`` below.
- Setup and shift hold at sign-off are positive but thinner than release 1.1's (+2.6 and +3.8 ps
  against +12.4 and +6.1 ps). The worst setup path is the core reset synchronizer to the
  canceller's working bank at SS, and the worst shift hold ``scan_in[4]`` to a mapper flop at FF.
- 162 of the 192 pins moved within their groups against release 1.1, on the same edges and
  layers, so a chip floorplan made from release 1.1's LEF must take release 1.3's.
- Mutants 4, 24, 96, 99, 100 and 105 survive sign-off's draw (README, section What is open).
- ``STATUS.REVISION`` reads 1 in release 1.3 as in the candidate, although the layout is another.
- A write whose valids were sampled high just before ``axi_rst_n`` fell took effect at the
  second ``axi_clk`` edge after the fall, with the address and data sampled after it.
- The routed cell count, 126,963, still misses release 1.1's own target of 118,000.
- The limits of releases 1.0 and 1.1 still hold.

Release 1.4
-----------

Release 1.4 is commit 1daf5e0. It mends the AXI write port's handling of a write caught by
``axi_rst_n`` and meets release 1.1's own full-load power bound again, in a new layout from the
RTL on release 1.3's outline, pin sides, macro placement, grid and flow.

- The write port carries a write out only if both valids are still high in the sample taken at
  the edge that raises ready (edcd230, on 8bc5400). A master in reset drops them and may drive
  any address and data, which release 1.3 then wrote: a ``CTRL`` write cut so could clear
  ``ENABLE`` and ``PASS2_EN``, and a cut write with ``COMMIT``'s address and a 1 on the bus could
  copy the shadow bank without a request. Such a transfer is now dropped without a response and
  the channel is free again. A write whose ready is already high when the pin falls still takes
  effect with its own address and data (interface, sections Access rules and Resets).
- The axi run of the bench also cuts a ``CTRL`` write and a coefficient write with ``axi_rst_n``
  in each ``clk`` cycle from before the slave samples the valids to after the handshake, while
  the master drives ``CTRL``'s address with other data and ``COMMIT``'s with a 1 in reset, and
  checks ``CTRL``, ``STATUS`` and the next codeword after each reset (``bench/axi_reset.patch``,
  ``runs/axi_reset_bench.rst``). It fails on release 1.3's write port (``make
  check_axi_reset_bad``) and passes on release 1.4's, in both simulators.
- The transmit capture's seek and run readers sit behind four clock gates (292f4a0), so their
  registers no longer take every edge of the ungated clock (plan, section Clocks and resets).
- The leakage recovery sends back every moved cell that drives a pin over its slew or load
  limit, the ``scan_en`` tree's among them, and ``make check_flow_results`` fails on any pin
  still over (1ee0043). This is the slew miss of the gated readers' first layout
  (``runs/readers_clock_gate.rst``).
- The clock-leaf stage also moves the trunk buffers between each gate and its leaves from SLVT to
  LVT, one at a time under the leaves' bounds (1095c53). At SS an SLVT buffer takes about 1.4
  times the internal energy of its LVT twin.
- ``RESCUED`` and ``STATUS.REVISION`` are stated for the releases that exist (8c57cd6).

What was run for release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The axi run's cut writes fail on release 1.3's write port and pass on release 1.4's, in both
  simulators, and the whole axi run passes on edcd230 in the simulator
  (``runs/axi_reset_bench.rst``). All twelve runs of the patched bench pass in the simulator on
  the release RTL, and sign-off's bench, coverage, mutants and gate-level checks ran them in
  Verilator.
- The leakage recovery's limits step, on the gated readers' first routed database in a scratch
  folder: one inverter of the ``scan_en`` tree back to SLVT, no pin left over its limits.
- A first layout from the RTL, with the whole ``signoff run --record`` on it (SIGNOFF PASS, 28
  passed), which wrote the block's rows of ``runs/signoff.csv``. Its ``make check_power`` gave
  36.805 mW at full load, over the bound, and ``make power_breakdown`` put the difference to the
  gated readers' attempt in the clock tree (``runs/release_1_4.rst``).
- With the trunk buffers at LVT, the power breakdown on the first layout's activity (36.285 mW)
  and ``signoff run --only slack,electrical`` (both passed) on the working build.
- ``make signoff`` on a clean clone of 1daf5e0, with ``build/`` a link to an empty folder and an
  empty ``HOME``, at eight layout threads and eight sign-off jobs: the final DEF, GDS, netlist,
  SPEF, LEF and Liberty views equal the working build's byte for byte, every own check passed
  (the hand-off views, clocks, SLVT share, power, ``check_release`` with the routed cell count
  open, scan, both resets on the routed netlist, four-state run, memory models, equivalence,
  floorplan and feed points), and its own whole sign-off run gave SIGNOFF PASS, 29 passed, the
  record among them. It took 97 minutes with no other run on the machine.
- ``signoff run --release`` on that same build: SIGNOFF PASS, 29 passed, about 50 minutes, beside
  a CI dry run.
- A CI dry run of ``.ci/run`` on a clean clone of 25431ec with an empty ``HOME`` passed 27 of 27
  steps in 67 minutes, and another on 70bb9cb, after the release commit, 27 of 27 in 70 minutes
  beside the release run. Commits after 1daf5e0 change documents and run records only.

Figures of release 1.4 beside release 1.3's. Sign-off figures are from the whole run of ``make signoff`` on the clean clone of 1daf5e0, and the own
figures from the project's checks in the same run (``runs/release_1_4.rst``).

=====================================  ==========================  ======================  ======================
Figure                                 Limit or target             Release 1.3             Release 1.4
=====================================  ==========================  ======================  ======================
Setup slack, ``clk`` at SS             0                           +2.6 ps                 +7.2 ps
Hold slack, every corner and mode      0                           +3.8 ps (shift, FF)     +2.4 ps (shift, FF)
Hold slack, functional at FF           0                           +9.8 ps                 +8.0 ps
Insertion delay of ``clk`` at SS       380 ps                      325.1 ps                333.2 ps
Skew of ``clk`` at SS                  60 ps                       43.1 ps                 43.8 ps
``axi_clk`` insertion and skew at SS   380 and 60 ps               209.5, 5.4 ps           220.3, 20.8 ps
SLVT share                             32%                         6.4%                    5.2%
Full load, standard cells at SS        release 1.0's 36.566 mW     36.576 mW               36.285 mW
Idle, of the full load at SS           12%, release 1.1 10%        9.6%                    6.2%
Partial load, of the full load at SS   60%                         39.9%                   37.2%
Static drop at SS                      2% a rail                   1.85%, 1.43%            1.58%, 1.43%
Throughput                             256 cycles a codeword       255.91                  255.91
Latency, a codeword alone              580 cycles                  490                     490
Latency under load, spacing run        836 cycles                  565 at most             565 at most
Coverage, lines and branches           90%                         99.8%, 99.4%            99.8%, 99.2%
Mutants caught, all and control        26 of 30, 14 of 20          28 of 30, 16 of 20      28 of 30, 16 of 20
Bench runs, gate-level runs            every run                   12, 24 of 24            12, 24 of 24
Scan chains, flops, lockup latches     16 chains                   16, 25,496, 175         16, 25,496, 170
Synthesized cells, routed cells        release 1.1: 118,000        107,587, 126,963        106,093, 126,659
                                       routed
Standard-cell area, utilization        -                           20,337.9 um2, 61.2%     20,287.5 um2, 61.1%
=====================================  ==========================  ======================  ======================

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

- The routed cell count, 126,659, still misses release 1.1's own target of 118,000
  (``signoff/pending``).
- The full-load power meets its bound by 0.28 mW. The first layout of this netlist gave 36.805 mW
  before the trunk stage, since the tree builder sized the leaves larger than on the gated readers'
  attempt, so a later layout can lose part of that margin.
- Setup and shift hold at sign-off are positive but thin: +7.2 ps (an FFE history macro's read
  data to the redetect unit at SS) and +2.4 ps (``scan_in[8]`` to a mapper flop at FF). Sign-off
  gives a clock skew of 56.2 ps among its figures, against the specification's 60 ps.
- 160 of the 192 pins that the pin placer orders moved within their groups against release 1.3,
  on the same edges and layers (integration notes, section Pins and layers).
- ``STATUS.REVISION`` reads 1 as in release 1.3.
- The read channel still answers from the address sampled at the edge that raises ``arready``
  without looking at its valid; a read changes no register, and the port's reset clears that
  response while the master is in reset.
- Mutants 4, 24, 96, 99, 100 and 106 survive sign-off's draw (README, section What is open). 106
  is release 1.3's 105 under a new number.
- The limits of releases 1.0 and 1.1 still hold.
