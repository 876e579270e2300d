# openbill-icd

openbill-icd is the iterative canceller and LDPC detector of a multi-gigabit automotive
single-pair Ethernet PHY: the second detection pass of the long-reach mode, at 2.7 GBd PAM4 with
two symbols per 1.35 GHz cycle, under a rate-7/8 quasi-cyclic LDPC code of 1,024 bits. A
codeword that does not converge in its first decoding is cleaned of post-cursor ISI and residual
echo and decoded again. It is one flat ASAP7 hard macro with 17 SRAM macros, closed at 1.35 GHz
with an AXI4-Lite control port at 675 MHz.

![Floorplan of the routed layout](doc/layout.png)

Release 1.4 (commit 1daf5e0) is the current release. It mends the AXI write port, which wrote
the address and data that a master drives in reset when `axi_rst_n` cut a write before its
ready, and meets release 1.1's own full-load power bound again with clock gates on the transmit
capture's two readers and the clock trees' trunk buffers at LVT. It is a new layout on the same
outline, pin sides, macro placement and grid. It is **signed off**: on a clean checkout of 1daf5e0, with `build/` a link to an empty folder
and an empty `HOME`, `make signoff` rebuilt the layout byte for byte as the working build's,
passed every own check, and its own whole sign-off run gave SIGNOFF PASS (29 passed, the record
among them); `signoff run --release` on that build then gave SIGNOFF PASS too
(runs/release_1_4.rst). Every target of the specification and of release 1.1 is met
but release 1.1's routed cell count, which stays open as in release 1.3.

Release 1.3 (commit b31281e) gave the transmit capture its second reader and built the
`RESCUED` counter and `STATUS.REVISION` from the RTL. It is **signed off**: on a clean checkout
of b31281e, `make signoff` rebuilt the layout byte for byte and passed every own check, and
`signoff run --release` on that build gave SIGNOFF PASS (runs/release_1_3.rst); the whole run
that `make signoff` starts itself was killed by the out-of-memory killer there, and the release
run took its place. Release 1.0 (commit 18cadf6) and release 1.1 (commit 5b8a170) are **signed
off**: `make signoff` from a clean checkout of each release commit passed, with SIGNOFF PASS, and
`signoff run --release` passed on the same build (runs/signoff_2e22668.rst,
runs/signoff_1_1.rst). Release 1.2 was a candidate that added the counter by a functional ECO on
release 1.1's database; it passed a whole sign-off run of its own configuration but was never
released. Its patches and stages (`eco/`, `flow/eco1/`) stay in the tree outside the build and
run at commit 23cf8ab. The release notes are in [doc/release.rst](doc/release.rst).

## RTL freeze

The RTL was frozen at commit 2372453 for release 1.0. Release 1.1 changes it once, with its reason
from the idle power breakdown (runs/idle_power_breakdown.rst): commit a23ee5e puts the control
registers, the arrival holding stage's data and six memories behind new clock gates (bf21a13
rewords its comments). Release 1.3 changes the transmit capture (ca02a02) and builds `RESCUED` and
`STATUS.REVISION` (bb172a7), and release 1.4 the AXI write port (8bc5400, edcd230) and the
capture's clock gates (292f4a0). The outline, a die of 247.05 x 164.70 um with a core of 240.57 x 160.38 um,
is one of the locked limits' goals and the floorplan script takes it as numbers, so a new netlist
changes the utilization and not the outline.

## Targets and results

Release 1.4's figures come from the runs of `make signoff` on a clean checkout of 1daf5e0
(runs/release_1_4.rst): sign-off figures from its own whole `signoff run`, and flow, clock, SLVT,
scan and power figures from the project's checks in the same run. Release 1.3's come from its
record run on the working build at 6454c07 (runs/release_1_3.rst) and release 1.1's from its
release runs (runs/signoff_1_1.rst); release 1.0's are in the release notes. Corners: slow (SS,
0.63 V, 100 C), typical and fast, with extracted parasitics, 5% OCV and the specification's
uncertainty. Sign-off judges power and static IR drop at SS.

| Target | Limit | Release 1.1 | Release 1.3 | Release 1.4 | State |
|---|---|---|---|---|---|
| Core clock `clk` | 740.7 ps | setup +12.4 ps at SS (sign-off), +10.0 ps (flow) | setup +2.6 ps at SS (sign-off), +10.0 ps (flow) | setup +7.2 ps at SS (sign-off), +10.0 ps (flow) | met |
| AXI clock `axi_clk`, synchronous 2:1 | 1481.4 ps | no failing path | no failing path | no failing path | met |
| Hold, every corner and mode | 8 ps uncertainty | +6.1 ps (shift, FF), +9.2 ps (func, FF) in sign-off | +3.8 ps (shift, FF), +9.8 ps (func, FF) in sign-off | +2.4 ps (shift, FF), +8.0 ps (func, FF) in sign-off; routed shift hold +2.6 ps at FF in the flow | met |
| Modes | `func`, `shift` at 10 ns | both timed in sign-off's slack check | both timed in sign-off and at every routed stage of the flow | both timed in sign-off and at every routed stage of the flow | met |
| Insertion delay, both clocks | at most 380 ps | `clk` 322.4 ps, `axi_clk` 212.0 ps at SS (`make check_clocks`) | `clk` 325.1 ps, `axi_clk` 209.5 ps at SS | `clk` 333.2 ps, `axi_clk` 220.3 ps at SS | met |
| Skew, both clocks | at most 60 ps | `clk` 28.1 ps, `axi_clk` 5.9 ps at SS | `clk` 43.1 ps, `axi_clk` 5.4 ps at SS | `clk` 43.8 ps, `axi_clk` 20.8 ps at SS (sign-off's clock skew figure 56.2 ps) | met |
| SLVT share | at most 32% | 6.7% of 126,602 cells (`make check_slvt`) | 6.4% of 126,963 cells | 5.2% of 126,659 cells | met |
| Throughput, every codeword through pass two | at most 256 cycles per codeword | 255.91 (`+test=workload`) | 255.91 | 255.91 | met |
| Latency, last pair to last word | at most 580 cycles | 490 (`+test=latency`) | 490 | 490 | met |
| Latency under load, every codeword through pass two | at most 836 cycles (580 plus one codeword period) at any spacing of 256 cycles or more (interface, PCS stream) | falls behind at spacings from 257 to about 302 cycles and grows without bound (release notes) | 565 at most over the spacing run, no stream growing (`+test=spacing`) | 565 at most over the spacing run, no stream growing | met |
| Standard-cell power at idle | at most 12% of full load at SS | 8.3% (3.01 of 36.27 mW); 4.7% at TT (`make check_power`) | 9.6% (3.50 of 36.58 mW); 6.0% at TT | 6.2% (2.26 of 36.29 mW); 3.1% at TT | met |
| Standard-cell power at partial load | at most 60% of full load at SS | 40.4% (14.65 of 36.27 mW) | 39.9% (14.58 of 36.58 mW) | 37.2% (13.51 of 36.29 mW) | met |
| Static IR drop | at most 2% per rail, at SS | VDD 1.50% (9.4 mV), VSS 1.44% (9.1 mV) (sign-off, 712 feed points a rail) | VDD 1.85% (11.7 mV), VSS 1.43% (9.0 mV) | VDD 1.58% (9.95 mV), VSS 1.43% (9.04 mV) | met |
| Outline | 3:2 at 56% starting utilization | die 247.05 x 164.70 um, 60.8% routed (sign-off's goals check) | unchanged, 61.2% routed | unchanged, 61.1% routed | met, frozen |
| Pin sides, macro placement, layers | the plan's floorplan, M1 to M7 | floorplan check passes; signals on M2 to M7, supply pins M7 | unchanged; floorplan check passes | unchanged; floorplan check passes | met |
| Router violations | none | 0 markers (flow); sign-off's routing check passes | 0 markers; sign-off's routing check passes | 0 markers; sign-off's routing check passes | met |
| DRC and LVS | clean | sign-off's drc (85 of 425 windows judged) and lvs checks pass | the same | the same | met |
| Planned size | about 80,000 cells | 106,165 synthesized (sign-off's size check allows 1.5 times the plan), 126,602 routed | 107,587 synthesized, 126,963 routed | 106,093 synthesized, 126,659 routed | over the plan, see runs |
| Bench on the RTL and the routed netlist | every run passes | 11 of 11 runs in both simulators; gate-level 22 of 22 in sign-off's gatesim | patched bench 12 of 12 runs in both simulators; gate-level 24 of 24 | patched bench 12 of 12 runs in both simulators, the axi run with its cut writes among them; gate-level 24 of 24 | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | 99.8% of lines, 99.4% of branches | 99.8% of lines, 99.2% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 16 of 20 in control (80%) | 28 of 30 (93.3%), 16 of 20 in control (80%) | 28 of 30 (93.3%), 16 of 20 in control (80%) | met |
| Routed netlist against the RTL | proved equal | proved, scan held off (`make check_equivalence`), and sign-off's equiv and rtl checks | proved, and sign-off's equiv and rtl checks | proved (`make check_equivalence`), and sign-off's equiv and rtl checks | met |
| Scan shift, 16 chains | every chain flushes | 16 chains, 25,180 flops and 233 lockup latches (`make check_scan`) | 16 chains, 25,496 flops, 175 lockup latches | 16 chains, 25,496 flops, 170 lockup latches | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff`, then with `--record` and with `--release`, on one build of 5b8a170 | SIGNOFF PASS with `--record` on the working build, and with `--release` on the build of `make signoff` at b31281e | SIGNOFF PASS in the whole run of `make signoff` on a clean checkout of 1daf5e0 (29 passed, the record among them), and with `--release` on the same build | met |

Release 1.1 has targets of its own, which stand beside the specification's limits and still
apply (`make check_release`, in `make signoff`):

| Release 1.1 target | Release 1.1 | Release 1.3 | Release 1.4 | State |
|---|---|---|---|---|
| Routed cells at most 118,000 | 126,602 | 126,963 | 126,659 | open, listed in signoff/pending |
| Idle at most 10% of full load at SS | 8.3% | 9.58% | 6.23% | met |
| Full-load standard-cell power no higher than release 1.0's 36.566 mW | 36.27 mW | 36.58 mW (36.576, missed) | 36.29 mW (36.285) | met |
| Setup and hold closed with uncertainty, derates and guard bands unchanged | +12.4 / +6.1 ps | +2.6 / +3.8 ps | +7.2 / +2.4 ps | met |
| Insertion and skew with the new gates and latches | 322.4 / 28.1 ps | 325.1 / 43.1 ps | 333.2 / 43.8 ps | met |

## What is open

- The routed cell count, 126,659, misses release 1.1's own target of 118,000 (signoff/pending).
  The census of release 1.0 (runs/census.rst) bounds the two planned levers at 7,872 of the
  10,226 cells: the scan order after the clock tree took the hold buffers on scan inputs from
  3,271 to 632 but added repair cells and lockup latches (runs/scan_order.rst), synthesis stores
  no register complement while every register keeps its name (runs/inverters_after_qn.rst), and
  a tighter tree skew bound gave 129,353 (runs/tree_skew_bound.rst). The hold buffers on flop
  data and macro inputs remain.
- Release 1.4's sign-off margins are positive but thin: setup +7.2 ps at SS (an FFE history macro's read data, from its typical view with the 10% derate, to the redetect unit) and hold +2.4 ps in shift at FF (`scan_in[8]` to a mapper flop), against release 1.3's +2.6 and +3.8 ps. Among its figures sign-off gives a clock skew of 56.2 ps, against the specification's 60 ps; `make check_clocks`, which takes the mean of each register's early and late arrival, gives 43.8 ps on `clk`. The flow closes setup to its
  10 ps guard band and routed shift hold to +2.6 ps at FF.
- The full-load power meets release 1.1's bound by 0.28 mW (36.285 against 36.566 mW). Layouts of nearly the same netlist
  have differed by half a milliwatt in clock power, as the tree builder sized the leaves
  differently (runs/release_1_4.rst), so a new layout can take the figure back over the bound.
- The pins keep their edges, layers and groups, but 160 of the 192 that the pin placer orders moved within their
  groups against release 1.3, as the pin placer ordered them afresh for the new netlist; a chip
  floorplan made from release 1.3's LEF must take the new one (doc/integration.rst).
- `STATUS.REVISION` reads 1 in releases 1.3 and 1.4, so it tells those two from releases 1.0 and
  1.1 (0) but not from each other.
- A read whose `arvalid` a master in reset withdraws before its ready still gets a response from
  the address sampled at the ready edge, which the port's reset clears an edge later. A read
  changes no register, and the master is then in reset; this was not changed.
- The spacing run covers spacings from 257 to 320 cycles and one to three idle cycles between
  codewords at C = 2. Longer spacings up to 456 cycles, and C = 8, ran only in scratch copies of
  the bench (runs/release_1_3.rst, runs/throughput_bench.rst). The axi run cuts writes only in
  the low half of each `clk` cycle and only at its one seed (runs/axi_reset_bench.rst).
- `make power` takes about an hour, so the power check runs in `make signoff` and by hand, not
  in CI.
- The sign-off drc check judges 85 of 425 windows, and 83,509 markers in 12 rules that stock cell
  and memory blocks also break are not judged.
- The SRAM macros have typical views only, so their timing, their power and every drop figure
  are estimates. The power figures leave out glitches.
- Mutants 4, 24, 96, 99, 100 and 106 survive sign-off's draw on release 1.4. The decoder's unit
  bench kills 4 and 24 at two lanes by its check of the check-node store's writes, and the
  argument for 100 rests on the schedule's margins, not a proof (runs/mutant_survivors_1_1.rst).
  The canceller's unit bench kills 96 (the seek reader moving under `echo_hold`) with a prefetch
  in the launch cycle behind a streaming run (runs/unit_benches.rst). 99 holds the canceller's
  pending start time open to its input every cycle; that input changes only with a start, so no
  output can change (reasoned, not proved). 106 makes the layer scheduler read the check-node
  store outside its prefetch window too; no test fails on it, and it was not looked into. Unit
  benches do not count in sign-off's mutant check.
- Both resets asserted together at idle (release 1.1 review R2), which the locked bench leaves
  out, are tested by a unit bench on the RTL and on the routed netlist (runs/resets_at_idle.rst),
  but the netlist run is zero-delay, with the cells' functions only: no timed simulation of the
  resets was run.
- The Liberty views carry the block's 5% OCV in their checks only; the chip derates the delay
  arcs and balances against the derated insertion as the integration notes say.
- During core reset the AXI port still completes accesses to `clk`-domain registers, with
  SLVERR and no effect.
- ECO 1's stages and checks (`eco/eco1.mk`, `flow/eco1/`) run at commit 23cf8ab only. Its routed
  results check was not given the shift slack and limits that the block's now judges, since the
  ECO is outside the build.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the patched bench copy, sign-off's function checks (its twelve bench runs among them), the memory models' collision check, the bad cases of the spacing run and of the axi run's cut writes, the unit benches, the flow through detailed routing and leakage recovery with shift timing at each routed stage, equivalence of the routed netlist, the scan shift, both resets at idle on the routed netlist, the routed results in both modes, the clock-leaf stage's bad case, the feed points, the SLVT share, the floorplan check and the early sign-off on the placed layout, each own check with its bad case, and the bad case of the release targets' check (the unit benches' failing cases are in runs/unit_benches.rst) |
| `make flow` | synthesis, floorplan, macros, pins, grid, scan swap, placement, clock trees, scan chains, repair, routing, the gated trees' leaves and trunk buffers at LVT, leakage recovery within the slew and load limits, and the shift timing of each routed stage; `make check_flow_results` judges router markers, antennas, slack in both modes and pins over their limits |
| `make final` | fill, GDS and the hand-off views (netlist, LEF, SPEF, Liberty per corner, SDC per mode) |
| `make handoff` | gathers the hand-off views in `build/handoff` with a manifest: GDS, LEF, Liberty at the slow, typical and fast corners (each from a session of its own), netlist, SPEF, stand-alone SDCs of `func` and `shift` (the sign-off helper's reference registers written in) and the power reports of the full, partial and idle runs; each SDC must time exactly as the committed one (`make check_handoff_sdc`) |
| `make signoff` | from a clean checkout, builds the level to GDS and the patched bench copy, stopping at a failure there; then starts the whole `signoff run` in the background (only SIGNOFF PASS passes) and runs `make handoff`, `check_clocks`, `check_slvt`, `check_power`, `check_release`, `check_scan`, `check_resets_netlist`, `check_xstate` (the four-state run from reset), `check_memory_models`, `check_equivalence`, `check_floorplan` and `check_feed_points`, each whatever the others gave, and fails at the end with the list of failures. There is one level, so its own timing is the flat timing |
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
| `make bench_copy` | the bench that the block is judged by: the locked bench under `tb/` with `bench/rescued.patch` (`RESCUED`, `REVISION`), `bench/throughput.patch` (the spacing run) and `bench/axi_reset.patch` (writes cut by `axi_rst_n` in the axi run) applied, in `build/bench` |
| `tools/run_bench.sh` | the top-level bench in either simulator, and the four-state runs (with `BENCH_TB_LIST=build/bench/tb/files.f` for the patched copy) |
| `make check_spacing_bad` | the spacing run on the transmit capture with one reader, which must fail by a stream whose latency climbs |
| `make check_axi_reset_bad` | the axi run on release 1.3's write port, which must fail by a `CTRL` write cut before its ready that clears `CTRL` |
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
- [doc/release.rst](doc/release.rst): releases 1.0, 1.1, 1.3 and 1.4 and the release 1.2 candidate, their figures and what was and was not run
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each case
- [runs/](runs/runs.rst): the table of runs and a record of each run that decided something
