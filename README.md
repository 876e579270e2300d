# openbill-icd

openbill-icd is the iterative canceller and LDPC detector of a multi-gigabit automotive
single-pair Ethernet PHY: the second detection pass of the long-reach mode, at 2.7 GBd PAM4 with
two symbols per 1.35 GHz cycle, under a rate-7/8 quasi-cyclic LDPC code of 1,024 bits. A
codeword that does not converge in its first decoding is cleaned of post-cursor ISI and residual
echo and decoded again. It is one flat ASAP7 hard macro with 17 SRAM macros, closed at 1.35 GHz
with an AXI4-Lite control port at 675 MHz.

![Floorplan of the routed layout](doc/layout.png)

Release 1.0 (commit 18cadf6) is **signed off**: `make signoff` from a clean checkout passed,
with SIGNOFF PASS, and `signoff run --release` passed on the same build. Release 1.1 (commit
5b8a170) recovers area and idle power on the same outline, pin sides, macro placement and 16
chains. It is **signed off**: `make signoff` from a clean checkout of 5b8a170 passed, with
SIGNOFF PASS and every own check, and `signoff run --record` and then `signoff run --release`
passed on the same build (runs/signoff_1_1.rst). On a later machine with sign-off 1.6d, `make
signoff` from an empty build and then `signoff run --release` passed again with the same figures
(same record). Its routed cell count misses the release's own target and stays open (below).
Release 1.2 adds the `RESCUED` counter and `STATUS.REVISION` by a functional ECO on release
1.1's finished database (`eco/`, `flow/eco1/`, doc/plan.rst section ECO 1). Its layout, from
`make eco1` at commit e9ee826, is **not signed off yet**: the whole sign-off run of its own
configuration passed every check, with `--record` (SIGNOFF PASS on the working build), and every
own check of the ECO passed, but `make signoff` from a clean checkout and `--release` have not run. Release 1.1's
`rtl/`, `tb/` and flow scripts are unchanged, and `make final` still builds its database byte
for byte. The release notes are in [doc/release.rst](doc/release.rst).

![The ECO layout, its 343 added cells marked](doc/layout_eco1.png)

## RTL freeze

The RTL was frozen at commit 2372453 for release 1.0. Release 1.1 changes it once, with its reason
from the idle power breakdown (runs/idle_power_breakdown.rst): commit a23ee5e puts the control
registers, the arrival holding stage's data and six memories behind new clock gates (bf21a13
rewords its comments). The outline, a die of 247.05 x 164.70 um with a core of 240.57 x 160.38 um,
is one of the locked limits' goals and the floorplan script takes it as numbers, so a new netlist
changes the utilization and not the outline.

## Targets and results

Release 1.1's layout is that of `make final` at commit 74516bb (the three levers together), which
the release commit 5b8a170 rebuilds with the same synthesized netlist and routed DEF. Its sign-off
figures come from `signoff run --record` on the build of `make signoff` at the release commit
(runs/signoff.csv, equal byte for byte to the record first written on the candidate); flow,
clock, SLVT and power figures from the project's own checks on it. Release 1.0's figures are those
of its release runs (runs/signoff_2e22668.rst). Corners: slow (SS, 0.63 V, 100 C), typical and
fast, with extracted parasitics, 5% OCV and the specification's uncertainty. Sign-off judges power
and static IR drop at SS. Release 1.2's figures come from the whole sign-off run of
`signoff/openbill_icd_eco1.toml` and `make eco1_checks` on the build of `make eco1` at e9ee826
(runs/eco1.rst).

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 (ECO 1, candidate) | State |
|---|---|---|---|---|---|
| Core clock `clk` | 740.7 ps | setup +6.4 ps (sign-off), +10.0 ps (flow) | setup +12.4 ps at SS (sign-off), +10.0 ps (flow) | setup +12.6 ps at SS (sign-off), +10.0 ps (flow) | met |
| AXI clock `axi_clk`, synchronous 2:1 | 1481.4 ps | no failing path | no failing path | no failing path | met |
| Hold, every corner and mode | 8 ps uncertainty | +5.1 ps (shift, FF) | +6.1 ps (shift, FF), +9.2 ps (func, FF) in sign-off | +8.1 ps (shift, FF), +8.7 ps (func, FF) in sign-off | met |
| Modes | `func`, `shift` at 10 ns | both timed | both timed in sign-off's slack check | both timed in sign-off's slack check | met |
| Insertion delay, both clocks | at most 380 ps | `clk` 315.8 ps, `axi_clk` 204.1 ps | `clk` 322.4 ps (348.5 ps latest late arrival), `axi_clk` 212.0 ps at SS (`make check_clocks`) | `clk` 323.4 ps (348.5 ps latest), `axi_clk` 212.8 ps at SS | met |
| Skew, both clocks | at most 60 ps | `clk` 32.4 ps, `axi_clk` 3.9 ps | `clk` 28.1 ps, `axi_clk` 5.9 ps at SS | `clk` 29.1 ps, `axi_clk` 6.2 ps at SS | met |
| SLVT share | at most 32% | 6.4% | 6.7% of 126,602 cells (`make check_slvt`) | 6.9% of 126,945 cells | met |
| Throughput, every codeword through pass two | at most 256 cycles per codeword | 255.91 | 255.91 (`+test=workload`) | 255.91 | met |
| Latency, last pair to last word | at most 580 cycles | 490 | 490 (`+test=latency`) | 490 | met |
| Standard-cell power at idle | at most 12% of full load at SS | 11.4% (4.16 of 36.57 mW) | 8.3% (3.01 of 36.27 mW); 4.7% at TT (`make check_power`) | 8.4% (3.04 of 36.35 mW) | met |
| Standard-cell power at partial load | at most 60% of full load at SS | 41.0% | 40.4% (14.65 of 36.27 mW) | 40.4% (14.70 of 36.35 mW) | met |
| Static IR drop | at most 2% per rail, at SS | VDD 1.55%, VSS 1.44% | VDD 1.50% (9.4 mV), VSS 1.44% (9.1 mV) (sign-off, 712 feed points a rail) | VDD 1.49% (9.4 mV) (sign-off) | met |
| Outline | 3:2 at 56% starting utilization | die 247.05 x 164.70 um | unchanged, 60.8% routed (sign-off's goals check) | unchanged (sign-off's frozen check) | met, frozen |
| Pin sides, macro placement, layers | the plan's floorplan, M1 to M7 | floorplan check passes | floorplan check passes; signals on M2 to M7, supply pins M7 | unchanged; floorplan check passes | met |
| Router violations | none | 0 | 0 markers (flow); sign-off's routing check passes | 0 markers; sign-off's routing check passes | met |
| DRC and LVS | clean | pass | sign-off's drc (85 of 425 windows judged) and lvs checks pass | sign-off's drc and lvs checks pass | met |
| Planned size | about 80,000 cells | 106,573 synthesized, 128,226 routed | 106,165 synthesized (sign-off's size check allows 1.5 times the plan), 126,602 routed | 105,948 synthesized, 126,945 routed | over the plan, see runs |
| Bench on the RTL and the routed netlist | every run passes | 11 of 11, gate-level 22 of 22 | 11 of 11 runs in both simulators; gate-level 22 of 22 in sign-off's gatesim | patched bench 11 of 11 in both simulators; gate-level 22 of 22 | met |
| Coverage | 90% of lines and branches | 99.8%, 99.4% | 99.8% of lines, 99.4% of branches | 99.8% of lines, 99.4% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30 (93.3%), 16 of 20 in control (80%) | 93.3%, 80% in control | met |
| Routed netlist against the RTL | proved equal | proved | proved, scan held off (`make check_equivalence`), and sign-off's equiv and rtl checks | proved equal to the patched RTL, and sign-off's equiv and rtl checks | met |
| Scan shift, 16 chains | every chain flushes | 16 chains, 25,174 flops | 16 chains, 25,180 flops and 233 lockup latches (`make check_scan`) | 16 chains, 25,213 flops, 233 latches | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS in `make signoff`, then with `--record` and with `--release`, on one build of 5b8a170 | SIGNOFF PASS with `--record` on the working build (29 passed); release runs not run | met for releases 1.0 and 1.1; open for 1.2 |

Release 1.1 has targets of its own, which stand beside the specification's limits
(`make check_release`, in `make signoff`):

| Release 1.1 target | Release 1.0 | Release 1.1 | State |
|---|---|---|---|
| Routed cells at most 118,000 | 128,226 | 126,602 | open, listed in signoff/pending |
| Idle at most 10% of full load at SS | 11.4% | 8.3% | met |
| Full-load standard-cell power no higher than release 1.0's | 36.57 mW | 36.27 mW | met |
| Setup and hold closed with uncertainty, derates and guard bands unchanged | +6.4 / +5.1 ps | +12.4 / +6.1 ps | met |
| Insertion and skew with the new gates and latches | 315.8 / 32.4 ps | 322.4 / 28.1 ps | met |

ECO 1 has targets of its own (`make check_release` on the ECO's build, with release 1.1's
layout as its start, and sign-off's frozen check):

| ECO 1 target | Release 1.1 | Release 1.2 (ECO 1) | State |
|---|---|---|---|
| Cells added, fill and taps aside, at most 500 | - | 343 | met |
| Start cells moved or removed, fillers aside | - | none moved or removed; 96 changed to a threshold twin of the same footprint | met |
| Setup and hold, every corner and mode, with uncertainty, derates and guard bands unchanged | +12.4 / +6.1 ps | +12.6 / +8.1 ps (sign-off); +10.0 ps setup at SS in the flow | met |
| Insertion and skew, both clocks, at most 380 and 60 ps | `clk` 322.4 / 28.1 ps | `clk` 323.4 / 29.1 ps, `axi_clk` 212.8 / 6.2 ps | met |
| Idle at most 10%, partial at most 60%, full load no higher than release 1.0's 36.57 mW | 8.3%, 40.4%, 36.27 mW | 8.4%, 40.4%, 36.35 mW | met |
| 16 chains, every new flop on a chain, longest `clk` chain grown by no more than its new flops | 16 chains, 25,180 flops, 233 latches | 16 chains, 25,213 flops, 233 latches; chain 2 took the 33 new flops (1,611 to 1,644) | met |
| Every limit of the specification | met | met (table above) | met |
| SIGNOFF PASS on both configurations | - | block: release 1.1's runs; ECO: SIGNOFF PASS with `--record` on the working build; `make signoff` from a clean checkout and `--release` not run | open |

## What is open

- Release 1.2 is not signed off. The ECO's configuration gave SIGNOFF PASS with `--record` on the
  working build, but `make signoff`
  from a clean checkout of a release 1.2 commit, then `--record` and `--release` on both
  configurations, have not run.
- The ECO's equivalence bad case (a read term left out) gives a difference at eight threads, as
  CI runs it, but no answer at the default four, so `make eco1_checks_bad` fails on it (signoff/pending,
  `eco1_read_term_case`); every other bad case of the ECO fails as it must.
- A workload with one to three idle cycles between codewords that all need pass two makes
  release 1.1's RTL read and write a channel LLR store at one address in one cycle; we reproduced
  it once with a one-line change to a copy of the bench (doc/release.rst, Open in release 1.2).
  The committed workload, back to back, passes. Not looked into yet.

- The routed cell count, 126,602, misses release 1.1's 118,000. The census of release 1.0
  (runs/census.rst) bounds the two planned levers at 7,872 of the 10,226 cells: the scan order
  after the clock tree took the hold buffers on scan inputs from 3,271 to 632 but added repair
  cells and 233 lockup latches (runs/scan_order.rst), synthesis stores no register complement
  while every register keeps its name (runs/inverters_after_qn.rst), and a tighter tree skew
  bound gave 129,353 (runs/tree_skew_bound.rst). The hold buffers on flop data and macro inputs
  remain.
- `make power` takes about an hour, so the power check runs in `make signoff` and by hand, not
  in CI.
- The sign-off drc check judges 85 of 425 windows, and 80,753 markers in 13 rules that stock
  cell and memory blocks also break are not judged.
- The SRAM macros have typical views only, so their timing, their power and every drop figure
  are estimates. The power figures leave out glitches.
- Mutants 4, 24, 97, 98, 100 and 104 survive sign-off's draw, and none can change an output of
  the block (runs/mutant_survivors_1_1.rst). The argument for 100 rests on the schedule's
  margins, not a proof. Mutant 98 holds the FFE history gates open after reset, which no port
  shows. The canceller's unit bench kills 97 and 100 at that unit's ports, and the reset bench
  kills 98 at the gate enables, and the decoder's unit bench now kills 4 and 24 at two lanes by
  its check of the check-node store's writes, but unit benches do not count in sign-off's mutant
  check. 104 only adds store reads that the specification allows, and no test fails on it.
- Both resets asserted together at idle (release 1.1 review R2), which the locked bench leaves
  out, are tested by a unit bench on the RTL and on the routed netlist (runs/resets_at_idle.rst),
  but the netlist run is zero-delay, with the cells' functions only: no timed simulation of the
  resets was run.
- Release 1.1's pins keep release 1.0's edges and layers, but moved within their groups; a chip
  floorplan made from release 1.0's LEF must take the new one (doc/integration.rst).
- The Liberty views carry the block's 5% OCV in their checks only; the chip derates the delay
  arcs and balances against the derated insertion as the integration notes say.
- During core reset the AXI port still completes accesses to `clk`-domain registers, with
  SLVERR and no effect.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the memory models' collision check, the unit benches, the flow through detailed routing and leakage recovery, equivalence of the routed netlist, ECO 1's stages through detailed routing with their routed results, the equivalence of its routed netlist with the patched RTL and its bad case, the scan shift, both resets at idle on the routed netlist, the routed results, the feed points, the SLVT share, the floorplan check and the early sign-off on the placed layout, each own check with its bad case, and the bad case of the release targets' check (the unit benches' failing cases are in runs/unit_benches.rst) |
| `make flow` | synthesis, floorplan, macros, pins, grid, scan swap, placement, clock trees, scan chains, repair, routing, the gated trees' leaves at LVT and leakage recovery |
| `make final` | fill, GDS and the hand-off views (netlist, LEF, SPEF, Liberty per corner, SDC per mode) |
| `make handoff` | gathers the hand-off views in `build/handoff` with a manifest: GDS, LEF, Liberty at the slow, typical and fast corners (each from a session of its own), netlist, SPEF, stand-alone SDCs of `func` and `shift` (the sign-off helper's reference registers written in) and the power reports of the full, partial and idle runs; each SDC must time exactly as the committed one (`make check_handoff_sdc`) |
| `make signoff` | from a clean checkout, builds the level to GDS, stopping at a failure there; then starts the whole `signoff run` in the background (only SIGNOFF PASS passes) and runs `make handoff`, `check_clocks`, `check_slvt`, `check_power`, `check_release`, `check_scan`, `check_resets_netlist`, `check_xstate` (the four-state run from reset), `check_memory_models`, `check_equivalence`, `check_floorplan` and `check_feed_points`, each whatever the others gave; once the block's whole run has ended it builds ECO 1 (`make eco1`), starts the whole run of `signoff/openbill_icd_eco1.toml` and runs `make eco1_checks`; it fails at the end with the list of failures. There is one level, so its own timing is the flat timing |
| `make eco1` | ECO 1 on release 1.1's finished database: applies `eco/rtl.patch` and `eco/tb.patch` to copies under `build/eco1`, synthesizes the patched RTL, runs the ECO stages (cones and terms, placement, routing and repair, fill) and finishes the layout in `build/eco1/flow` |
| `make eco1_checks`, `make eco1_checks_bad` | every own check, and its bad case, on the ECO's build; `make eco1_bench` runs the patched bench on the patched RTL, `make eco1_picture` draws the ECO layout with its cells marked |
| `make check_clocks` | insertion delay and skew at every corner and mode |
| `make check_release` | release 1.1's own targets: routed cells, idle ratio and full-load power at SS; a miss passes only while signoff/pending lists it |
| `make census` | hold buffers by endpoint class and cause, and inverters after QN, on the routed layout |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make check_equivalence` | proves the routed netlist equal to the RTL, scan held off |
| `make check_memory_models` | runs the register-file model on its own, reading and writing at different addresses, in both simulators; its bad case reads and writes one address in one cycle, which the models stop in every bench run |
| `make check_scan` | shifts a pattern through every scan chain of the routed netlist |
| `make check_resets_netlist` | the unit bench of both resets at idle on the routed netlist, each clock gate read at its cell, in the project simulator at two seeds; its bad case holds the FFE history gates open |
| `make power`, `make check_power` | simulates the final netlist under the full, partial and idle runs, reports standard-cell and macro power at SS and TT, and judges the two ratios at SS (about an hour, out of CI) |
| `make power_breakdown` | the full and idle runs' power by clock gate, tree level, cell class and threshold |
| `make feed_points`, `make check_feed_points` | writes, or compares, the feed points of sign-off's IR check (`signoff/feed_points.toml`) from the routed layout |
| `tools/run_bench.sh` | the top-level bench in either simulator, and the four-state runs |
| `tests/unit/run.sh` | unit benches of the pass-two datapath and of the syndrome unit (every syndrome that lies inside one group of eight checks, at 8, 4 and 2 lanes), and two top-level benches: both resets at idle, and the smoke test |
| `make decoder-unit` | the decoder's unit bench at 8, 4 and 2 lanes in Verilator and in the project simulator, and its lint |
| `python3 model/make_code_table.py` | regenerates the code's shift table |

Results go to `build/`, which may be a link to a cache folder. Each stage reruns only when the
content of its inputs changes; the thread count is one of them, and the figures here come from
`LAYOUT_THREADS=8`, the default. Each bad case (`make check_*_bad`) shows a check failing on a
bad input. `doc/layout.png` is `build/flow/final.png` from `make final`,
scaled to 560 pixels wide by `make layout_picture`.

The project needs the machine's `signoff` command, which is its sign-off, and the tools listed
in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the function, schedule, memories, clocks
  and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers, framing, resets and access rules
- [doc/units.rst](doc/units.rst): the port lists between units
- [doc/integration.rst](doc/integration.rst): what the chip needs to know
- [doc/release.rst](doc/release.rst): releases 1.0, 1.1 and 1.2, their figures and what was and was not run
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each case
- [runs/](runs/runs.rst): the table of runs and a record of each run that decided something
