Runs
====

Each row is one run on the commit named. WNS and TNS are setup slack at the slow corner in the
functional mode, hold is the worst hold slack at the fast corner, overflow counts global-route
edges over capacity, DRC counts the router's markers, and area is the standard-cell area. The
layout figures are the flow's own, from its stage summaries, except the sign-off row, which
comes from sign-off's own extraction and timing. A dash marks a figure that the stage does not give. The trial placement ran on RTL
that was not yet committed, and its area is that of the cells before the clock tree.

============================  =======  ===============  ========  ========  =========  ========  =====  ==========
Run                           Commit   Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
============================  =======  ===============  ========  ========  =========  ========  =====  ==========
trial synthesis, C = 8        964682f  synthesis        -         -         -          -         -      24,882.8
trial synthesis, C = 4        964682f  synthesis        -         -         -          -         -      21,230.7
trial synthesis, C = 2        964682f  synthesis        -         -         -          -         -      19,430.9
trial placement, C = 2        none     placement        +15.2     0         -          -         -      15,410
macros turned                 964682f  detailed route   -         -         -          -         7,171  -
final, C = 2                  9d5dc84  GDS              +12.2     0         +7.6       0         0      20,229.5
sign-off, timing, layout      9d5dc84  GDS              +19.2     0         +3.5       -         0      20,230
sign-off, whole, first        dd891aa  GDS              +19.2     0         +3.5       -         0      20,230
final, grid at 5.4 um         32ebd23  GDS              +12.7     0         +5.7       0         0      20,310.9
sign-off, whole, second       8910364  stopped          -         -         -          -         -      -
final, leakage recovery       b5fe132  GDS              +10.0     0         +5.7       0         0      20,310.9
sign-off, whole, third        b5fe132  stopped          -         -         -          -         -      -
final, M7 0.864 um            5a39836  GDS              +10.0     0         +7.6       0         0      20,178.7
sign-off, whole, fourth       5a39836  stopped          -         -         -          -         -      -
final, M7 back to 0.544 um    1379bbd  GDS              +10.0     0         +5.7       0         0      20,310.9
sign-off, whole, fifth        1379bbd  GDS              +10.6     0         +6.2       -         0      20,310.9
sign-off, power, ir at SS     1379bbd  GDS              -         -         -          -         -      -
final, M7 every 2.7 um        cb5c97c  GDS              +10.0     0         +7.1       0         0      20,212.8
sign-off, whole, sixth        cb5c97c  GDS              +13.6     0         +5.5       -         0      20,212.8
sign-off, whole, seventh      cb5c97c  GDS              +13.6     0         +5.5       -         0      20,212.8
final, finer recovery         2e22668  GDS              +10.0     0         +7.1       0         0      20,212.8
sign-off, four groups         2e22668  GDS              +6.4      0         +5.1       -         -      20,212.8
sign-off, function            985a3da  gate level       -         -         -          -         -      -
sign-off, bench, gatesim      none     gate level       -         -         -          -         -      -
make signoff, clean clone     18cadf6  GDS              +6.4      0         +5.1       0         0      20,212.8
sign-off, release, --record   18cadf6  stopped          -         -         -          -         -      -
sign-off, record              18cadf6  GDS              +6.4      0         +5.1       -         0      20,212.8
sign-off, release             18cadf6  GDS              +6.4      0         +5.1       -         0      20,212.8
rebuild of release 1.0        bd85f98  GDS              +10.0     0         +7.1       0         0      20,212.8
scan order after the tree     b453200  GDS              +10.0     0         +7.1       0         0      20,191.1
clock leaves on release 1.0   e153d03  GDS              +10.0     0         +7.5       -         -      20,212.8
register polarity, 13 runs    29c66df  synthesis        -         -         -          -         -      19,430.9
release 1.1 candidate         74516bb  GDS              +10.0     0         +9.3       0         0      20,164.0
tree skew bound 15 ps         74516bb  detailed route   +12.8     0         +9.3       0         0      20,511.3
sign-off, record, candidate   74516bb  GDS              +12.4     0         +6.1       -         0      20,164.0
make signoff, clean clone     5b8a170  GDS              +12.4     0         +6.1       0         0      20,164.0
sign-off, release             5b8a170  GDS              +12.4     0         +6.1       -         0      20,164.0
sign-off, record, release     5b8a170  GDS              +12.4     0         +6.1       -         0      20,164.0
sign-off, release, again      5b8a170  GDS              +12.4     0         +6.1       -         0      20,164.0
rebuild of release 1.0        18cadf6  GDS              +10.0     0         +7.1       0         0      20,212.8
ECO 1, first terms            none     detailed route   -262.4    -7,932.5  +9.3       -         0      20,236.1
ECO 1, tree roots taken       none     detailed route   -126.3    -85,159   +9.3       -         0      -
ECO 1, taps and repair        58af994  GDS              +7.7      0         +8.8       0         0      20,212.9
ECO 1, nearest tree nets      none     detailed route   -57.4     -777.5    +9.4       -         0      -
ECO 1, repair on routes       none     stopped          -95.8     -2,762    +9.2       334       -      -
ECO 1, two leaves, drive 2    none     detailed route   +5.2      0         +8.8       -         0      -
ECO 1, threshold step         8e9e8df  GDS              +10.0     0         +8.8       0         0      20,207.8
sign-off, ECO 1, whole        848b0d3  GDS              +12.6     0         +8.1       -         0      20,207.8
sign-off, ECO 1, --record     e9ee826  GDS              +12.6     0         +8.1       -         0      20,207.8
release 1.3, final            ca02a02  GDS              +10.0     0         +10.0      0         0      20,337.9
sign-off, slack, electrical   5a9aaa4  GDS              +2.6      0         +3.8       -         -      20,337.9
sign-off, record, working     6454c07  GDS              +2.6      0         +3.8       -         0      20,337.9
make signoff, clean clone     b31281e  GDS              +10.0     0         +10.0      0         0      20,337.9
sign-off, whole, clean build  b31281e  stopped          -         -         -          -         -      20,337.9
sign-off, release             b31281e  GDS              +2.6      0         +3.8       -         0      20,337.9
gated readers, final          none     GDS              +10.0     0         +10.1      0         0      20,236.0
sign-off, slack, electrical   none     GDS              +9.3      0         +5.1       -         -      20,236.0
release 1.4, first build      1ee0043  GDS              +10.0     0         +8.6       0         0      20,287.5
sign-off, slack, electrical   1ee0043  GDS              +12.9     0         +3.5       -         -      20,287.5
sign-off, record, working     1ee0043  GDS              +12.9     0         +3.5       -         0      20,287.5
release 1.4, trunks at LVT    1095c53  GDS              +10.0     0         +9.0       0         0      20,287.5
sign-off, slack, electrical   1095c53  GDS              +7.2      0         +2.4       -         -      20,287.5
make signoff, clean clone     1daf5e0  GDS              +10.0     0         +9.0       0         0      20,287.5
sign-off, whole, clean build  1daf5e0  GDS              +7.2      0         +2.4       -         0      20,287.5
sign-off, release             1daf5e0  GDS              +7.2      0         +2.4       -         0      20,287.5
============================  =======  ===============  ========  ========  =========  ========  =====  ==========

The overflow of ``final, C = 2`` comes from the router's final congestion report in that layout's
global-route log, which shows 1 edge only after the second of its three extra iterations.

The ECO 1 rows start from release 1.1's finished database and end at the ECO's routed stage or
its fill, and their area is the standard-cell area of that stage. A commit of none marks a trial
whose scripts were edited between runs and not committed as they ran. Each trial's fix is in the
record ``eco1.rst``. The first whole run of the ECO's configuration failed only its record check,
which needs a row of the configuration in ``signoff.csv``; the ``--record`` run wrote that row and
gave SIGNOFF PASS.

Records:

- ``trial_synthesis.rst``: cell counts at each lane count and the choice of C
- ``layout_macro_access.rst``: turned macros left pins without router access
- ``bench_netlist_reading.rst``: variable-offset slice writes misread in written-out netlists,
  and the surviving mutants
- ``signoff_layout_partial.rst``: sign-off's timing and layout groups on the first routed layout
- ``signoff_whole_1.rst``: the first whole sign-off run, its five failing checks and their mends
- ``ir_and_idle_power.rst``: the grids tried for the static drop, and the attempts on idle power
- ``signoff_whole_5.rst``: the fifth whole sign-off run, on the grid with M7 straps every 5.4 um
- ``signoff_whole_7.rst``: the sixth and seventh whole sign-off runs, on the layout of cb5c97c
- ``eco1.rst``: ECO 1 on release 1.1's database, its stages, the trials that failed, the frozen
  check's counts and the first whole sign-off run of its configuration
- ``signoff.csv``: the figures of the record run on the release build of 18cadf6, written by
  ``signoff run --record``
- ``reports/``: the power summary of the project's own check (make power in ``make signoff`` on
  the clean build of release 1.4's commit 1daf5e0; release 1.3's figures are in
  ``release_1_3.rst``, and release 1.0's summary, on the layout of 2e22668, is kept as
  ``tests/cases/power_summary_release_1_0.rpt``)
- ``idle_power_breakdown.rst``: the idle and full runs' power by clock gate, tree level, cell
  class and threshold, and the levers on the idle ratio
- ``handoff_reading.rst``: the hand-off views read back as a user would
- ``signoff_2e22668.rst``: sign-off on the layout with the finer leakage recovery, the memory
  collision check's first gate-level runs, and ``make signoff`` from a clean checkout
- ``gds_without_stamps.rst``: the GDS written without time stamps, compared with the stamped one
- ``unit_benches.rst``: the decoder's unit bench in the simulator, the syndrome unit's bench and
  the mutations that each was seen to fail on
- ``census.rst``: release 1.0's hold buffers by endpoint class and cause, and its inverters after
  QN, counted on the rebuilt layout of record
- ``scan_order.rst``: the chains stitched after the clock tree, by leaf group and clock arrival,
  with lockup latches
- ``clock_leaves.rst``: the gated trees' leaf buffers moved to LVT one at a time on the routed
  layout
- ``inverters_after_qn.rst``: the register polarity attempts in synthesis, none of which stores a
  complement while every register keeps its name
- ``tree_skew_bound.rst``: a tighter skew bound on the clock tree, tried on the release 1.1
  candidate and set aside
- ``idle_power_1_1.rst``: release 1.1's idle power by gate, with every new gate closed at idle
- ``signoff_1_1.rst``: the record run on the candidate, ``make signoff`` from a clean checkout of
  the release commit, and the release runs, the later with a record written on that build, and
  make signoff and the release run repeated on a later machine with sign-off 1.6d
- ``release_1_0_rebuild.rst``: release 1.0 rebuilt from its commit after release 1.1, against its
  records and its layout picture
- ``resets_at_idle.rst``: the unit bench of both resets asserted at idle, its faults, its run
  on the routed netlist, and the smoke bench
- ``mutant_survivors_1_1.rst``: release 1.1's six surviving mutants argued on its RTL, and the
  canceller bench's cases that kill two of them, the reset bench, which kills a third, and the
  decoder bench's store check, which kills two more
- ``release_1_3.rst``: the transmit capture's second reader, latency before and after at
  spacings above 256 cycles, the new layout and its sign-off runs
- ``routed_shift_slack.rst``: shift timing at the routed stages, the routed results check in
  both modes, and the clock-leaf stage's shift hold floor
- ``throughput_bench.rst``: the bench's spacing run, codewords at spacings just above the full
  rate, its failure on the canceller that fell behind and its pass on the mend
- ``readers_clock_gate.rst``: clock gates for the transmit capture's two readers, tried on a
  branch and not in ``rtl/``, with full load and idle power before and after and the slew
  failure on the ``scan_en`` tree that its layout gave
- ``axi_reset_bench.rst``: writes cut by ``axi_rst_n`` in the axi run, the fall positions, and
  the run's failure on release 1.3's write port
- ``release_1_4.rst``: the write port's mend, the leakage recovery within the slew limits, the
  clock trees' trunk buffers at LVT and the full-load power, and the release runs

The second whole run (on the grid with M7 straps every 5.4 um) was stopped after 35 minutes,
with its first 16 checks passed, when the leakage recovery changed the layout. The third, on the
recovered layout, was stopped after 42 minutes, once its ``ir`` check had failed (VDD 2.004%,
VSS passed) and the wider M7 straps were built; its other 18 checks had passed. The fourth, on
the wider straps, was stopped after 43 minutes with 24 checks passed, gatesim and every timing
check among them, and two failed: ``ir`` (VDD 2.545%) and ``drc`` (87 markers of M7.W.2, the
straps over the largest M7 width). The straps went back to 0.544 um (1379bbd), which rebuilds the
layout of b5fe132.

The rebuild of release 1.0 at bd85f98 gave the layout of record again, 128,226 cells with the
flow figures of the release. The rows from it up to the release 1.1 candidate are release 1.1's
levers, each judged on its own build. The candidate is the three levers that went in together:
the ungated root in the RTL, the scan order after the tree and the leaf threshold stage. The
tree skew bound row is the candidate with the bound at 15 ps, judged at detailed routing.
