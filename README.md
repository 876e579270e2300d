# openbill-icd

openbill-icd is the iterative canceller and LDPC detector of a multi-gigabit automotive
single-pair Ethernet PHY: the second detection pass of the long-reach mode, at 2.7 GBd PAM4 with
two symbols per 1.35 GHz cycle, under a rate-7/8 quasi-cyclic LDPC code of 1,024 bits. A
codeword that does not converge in its first decoding is cleaned of post-cursor ISI and residual
echo and decoded again. It is one flat ASAP7 hard macro with 17 SRAM macros, closed at 1.35 GHz
with an AXI4-Lite control port at 675 MHz.

![Floorplan of the routed layout](doc/layout.png)

The design is **signed off** at release 1.0: `make signoff`, run whole from a clean checkout of
the release commit 18cadf6, passed, with the whole `signoff` run giving SIGNOFF PASS and every
one of the project's own checks passing, and `signoff run --release` on the same build passed
([doc/release.rst](doc/release.rst)). The full design at `BLOCKS_PER_CYCLE = 2` is synthesized,
placed, routed, recovered for leakage and streamed to GDS, and the RTL is frozen.

## RTL freeze

The RTL is frozen at commit 2372453 (the last RTL change, an assertion in the output unit that
changes no logic). The outline from the frozen netlist, at 3:2 and 56% starting utilization, is
a die of 247.05 x 164.70 um with a core of 240.57 x 160.38 um (55.6% at start, the rows rounded
up). The outline is one of the locked limits' goals, and the floorplan script takes it as
numbers, so a later netlist changes the utilization and not the outline. From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

The layout of record is that of `make final` at commit 2e22668 (the finer leakage recovery on
the routed layout of cb5c97c), which the release commit 18cadf6 rebuilds from a clean checkout,
byte for byte but for the GDS's date stamps (later commits write the GDS without stamps, and
it then repeats too; [runs/gds_without_stamps.rst](runs/gds_without_stamps.rst)). Sign-off figures come from the whole `signoff` run
of `make signoff` on the release commit and the `--record` and `--release` runs after it
([runs/signoff_2e22668.rst](runs/signoff_2e22668.rst)); flow, clock, SLVT and power figures from
the project's own checks in the same `make signoff`. Corners: slow (SS, 0.63 V, 100 C), typical
and fast, with extracted parasitics, 5% OCV and the specification's uncertainty. Sign-off judges
power and static IR drop at SS.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock `clk` | 740.7 ps | setup slack +6.4 ps at SS (sign-off), +10.0 ps (flow) | met |
| AXI clock `axi_clk`, synchronous 2:1 | 1481.4 ps | in the same runs, no failing path | met |
| Hold, every corner | 8 ps uncertainty | slack +5.1 ps (shift, FF) and +6.8 ps (func, FF) in sign-off, +7.1 ps (flow) | met |
| Modes | `func`, `shift` at 10 ns | sign-off's slack check in both | met |
| Insertion delay, both clocks | at most 380 ps | `clk` 315.8 ps (341.0 ps on the latest late arrival, with OCV), `axi_clk` 204.1 ps at SS (`make check_clocks`) | met |
| Skew, both clocks | at most 60 ps | `clk` 32.4 ps, `axi_clk` 3.9 ps at SS (`make check_clocks`) | met |
| SLVT share | at most 32% | 6.4% of 128,226 cells (`make check_slvt`) | met |
| Throughput, every codeword through pass two | at most 256 cycles per codeword | 255.91 (`+test=workload`, 152 codewords) | met |
| Latency, last pair to last word | at most 580 cycles | 490 (`+test=latency`) | met |
| Standard-cell power at idle | at most 12% of full load at SS | 11.4% (4.16 of 36.57 mW); 7.2% at TT (`make check_power`) | met |
| Standard-cell power at partial load | at most 60% of full load at SS | 41.0% (14.98 of 36.57 mW); 38.4% at TT | met |
| Static IR drop | at most 2% per rail, at SS | VDD 1.55% (9.7 mV), VSS 1.44% (9.0 mV) at SS (sign-off, 712 feed points a rail) | met |
| Outline | 3:2 at 56% starting utilization | die 247.05 x 164.70 um (40,689 um2, sign-off's goals check), core 240.57 x 160.38 um, 55.6% at start, 60.9% routed | met, frozen |
| Pin sides, macro placement, layers | the plan's floorplan, M1 to M7 | floorplan check passes; signals on M2 to M7, supply pins M7 | met |
| Router violations | none | 0 markers (flow); sign-off's routing check passes | met |
| DRC and LVS | clean | sign-off's drc (85 of 425 windows judged) and lvs checks pass | met |
| Planned size | about 80,000 cells | 106,573 synthesized (sign-off's size check allows 1.5 times the plan), 128,226 routed | over the plan, see runs |
| Bench on the RTL and the routed netlist | every run passes | 11 of 11 runs on the RTL; gate-level 22 of 22 in sign-off's gatesim | met |
| Memories never read and written at one address in one cycle | none | no collision in any bench or gate-level run (`make check_memory_models` for the check itself) | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | met |
| Routed netlist against the RTL | proved equal | proved, scan held off (`make check_equivalence`) and by sign-off's equivalence check | met |
| Scan shift, 16 chains | every chain flushes | all 16 chains, 25,174 flops (`make check_scan`) | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` and with `--release`, on the release commit | met |

## What is open

- `make power` takes about an hour, so the power check runs in `make signoff` and by hand, not
  in CI.
- The sign-off drc check judges 85 of 425 windows, and 78,545 markers in 12 rules of the stock
  cell and memory blocks are not judged.
- The SRAM macros have typical views only, so their timing, their power and every drop figure
  are estimates. The power figures leave out glitches.
- Surviving mutants 4, 24, 100, 102 and 106 cannot change an output (4, 24 and 106 only at C = 2);
  the run record on the bench argues each.
- The cell count lies well above the plan's estimate at every lane count; the trial synthesis
  record gives the causes (about one inverter for each QN-only flop, and the canceller at full
  precision). On the first routed layout about half of the 8,399 hold buffers (4,010) fed scan
  inputs.
- The Liberty views carry the block's 5% OCV in their checks only; the chip derates the delay
  arcs and balances against the derated insertion as the integration notes say.
- During core reset the AXI port still completes accesses to `clk`-domain registers, with
  SLVERR and no effect.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the memory models' collision check, the unit benches, the flow through detailed routing and leakage recovery, equivalence of the routed netlist, the scan shift, the routed results, the feed points, the SLVT share, the floorplan check and the early sign-off on the placed layout, each own check with its bad case (the unit benches' failing cases are in runs/unit_benches.rst) |
| `make flow` | synthesis, floorplan, macros, pins, grid, scan, placement, clock trees, repair, routing and leakage recovery |
| `make final` | fill, GDS and the hand-off views (netlist, LEF, SPEF, Liberty per corner, SDC per mode) |
| `make handoff` | gathers the hand-off views in `build/handoff` with a manifest: GDS, LEF, Liberty at the slow, typical and fast corners (each from a session of its own), netlist, SPEF, stand-alone SDCs of `func` and `shift` (the sign-off helper's reference registers written in) and the power reports of the full, partial and idle runs; each SDC must time exactly as the committed one (`make check_handoff_sdc`) |
| `make signoff` | from a clean checkout, builds the level to GDS, stopping at a failure there; then starts the whole `signoff run` in the background (only SIGNOFF PASS passes) and runs `make handoff`, `check_clocks`, `check_slvt`, `check_power`, `check_scan`, `check_xstate` (the four-state run from reset), `check_memory_models`, `check_equivalence`, `check_floorplan` and `check_feed_points`, each whatever the others gave, and fails at the end with the list of failures. There is one level, so its own timing is the flat timing |
| `make check_clocks` | insertion delay and skew at every corner and mode |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make check_equivalence` | proves the routed netlist equal to the RTL, scan held off |
| `make check_memory_models` | runs the register-file model on its own, reading and writing at different addresses, in both simulators; its bad case reads and writes one address in one cycle, which the models stop in every bench run |
| `make check_scan` | shifts a pattern through every scan chain of the routed netlist |
| `make power`, `make check_power` | simulates the final netlist under the full, partial and idle runs, reports standard-cell and macro power at SS and TT, and judges the two ratios at SS (about an hour, out of CI) |
| `make power_breakdown` | the full and idle runs' power by clock gate, tree level, cell class and threshold |
| `make feed_points`, `make check_feed_points` | writes, or compares, the feed points of sign-off's IR check (`signoff/feed_points.toml`) from the routed layout |
| `tools/run_bench.sh` | the top-level bench in either simulator, and the four-state runs |
| `tests/unit/run.sh` | unit benches of the pass-two datapath and of the syndrome unit (every syndrome that lies inside one group of eight checks, at 8, 4 and 2 lanes) |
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
- [doc/release.rst](doc/release.rst): release 1.0, its figures and what was and was not run
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each case
- [runs/](runs/runs.rst): the table of runs and a record of each run that decided something
