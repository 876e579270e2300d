# openbill-icd

openbill-icd is the iterative canceller and LDPC detector of a multi-gigabit automotive
single-pair Ethernet PHY: the second detection pass of the long-reach mode, at 2.7 GBd PAM4 with
two symbols per 1.35 GHz cycle, under a rate-7/8 quasi-cyclic LDPC code of 1,024 bits. A
codeword that does not converge in its first decoding is cleaned of post-cursor ISI and residual
echo and decoded again. It is one flat ASAP7 hard macro with 17 SRAM macros, closed at 1.35 GHz
with an AXI4-Lite control port at 675 MHz.

![Floorplan of the routed layout](doc/layout.png)

The design is **not signed off**. The full design at `BLOCKS_PER_CYCLE = 2` is synthesized,
placed, routed, recovered for leakage and streamed to GDS, and the RTL is frozen. Whole
`signoff` runs have been made in both modes at the one level; on the layout of record the
static drop on VDD is 2.004% against 2%, and the project's own power runs give an idle ratio of
12.2% against 12%. Both stay open in `signoff/pending` after three attempts each
([runs/ir_and_idle_power.rst](runs/ir_and_idle_power.rst)). The fifth whole run on the layout of record ends SIGNOFF OPEN: 27 checks pass and `ir` is the one open item.

## RTL freeze

The RTL is frozen at commit 2372453 (the last RTL change, an assertion in the output unit that
changes no logic). The outline from the frozen netlist, at 3:2 and 56% starting utilization, is
a die of 247.05 x 164.70 um with a core of 240.57 x 160.38 um (55.6% at start, the rows rounded
up). From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The layout of record is that of `make final` on commit 1379bbd (unchanged by later commits; bit for bit the layout of
b5fe132 and d71703f). Sign-off figures come from the fifth whole run on 1379bbd
([runs/signoff_whole_5.rst](runs/signoff_whole_5.rst)); flow figures from the flow's own reports
on that layout; power from `make power` on the identical layout of d71703f. Corners: slow (SS,
0.63 V, 100 C), typical and fast, with extracted parasitics, 5% OCV and the specification's
uncertainty.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock `clk` | 740.7 ps | setup slack +10.6 ps at SS (sign-off), +10.0 ps (flow) | met |
| AXI clock `axi_clk`, synchronous 2:1 | 1481.4 ps | in the same runs, no failing path | met |
| Hold, every corner | 8 ps uncertainty | slack +6.2 ps at FF (sign-off), +5.7 ps (flow) | met |
| Modes | `func`, `shift` at 10 ns | sign-off's slack check in both | met |
| Insertion delay, both clocks | at most 380 ps | `clk` 315.1 ps (latest sink 338.0 ps), `axi_clk` 204.2 ps at SS (`make check_clocks`) | met |
| Skew, both clocks | at most 60 ps | `clk` 41.7 ps, `axi_clk` 6.0 ps at SS (`make check_clocks`) | met |
| SLVT share | at most 32% | 11.4% of 128,918 cells (`make check_slvt`) | met |
| Throughput, every codeword through pass two | at most 256 cycles per codeword | 255.91 (`+test=workload`, 152 codewords) | met |
| Latency, last pair to last word | at most 580 cycles | 490 (`+test=latency`) | met |
| Standard-cell power at idle | at most 12% of full load at SS | 12.2% (4.58 of 37.59 mW); 7.0% at TT | open, three attempts |
| Standard-cell power at partial load | at most 60% of full load at SS | 40.8% (15.35 of 37.59 mW); 37.9% at TT | met |
| Static IR drop | at most 2% per rail | sign-off (TT, 0.7 V): VDD 2.004% (14.0 mV), VSS passes; own analysis (SS, 0.63 V): VDD 2.71%, VSS 2.13% | open, three grids |
| Outline | 3:2 at 56% starting utilization | die 247.05 x 164.70 um, core 240.57 x 160.38 um, 55.6% at start, 61.2% routed | met, frozen |
| Pin sides, macro placement, layers | the plan's floorplan, M1 to M7 | floorplan check passes; signals on M2 to M7, supply pins M7 | met |
| Router violations | none | 0 markers (flow); sign-off's routing check passes | met |
| DRC and LVS | clean | sign-off's drc (85 windows) and lvs checks pass | met |
| Planned size | about 80,000 cells | 106,573 synthesized, 128,918 routed | over, see runs |
| Bench on the RTL and the routed netlist | every run passes | 11 of 11 runs on the RTL; gate-level 22 of 22 in sign-off's gatesim | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | met |
| Routed netlist against the RTL | proved equal | proved, scan held off (`make check_equivalence`) and by sign-off's equivalence check | met |
| Scan shift, 16 chains | every chain flushes | all 16 chains, 25,174 flops (`make check_scan`) | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN (27 passed, `ir` open), fifth whole run on 1379bbd | open |

## What is open

- Static IR drop on VDD: 2.004% in sign-off against 2%, at the cells between the decoder's
  message stores on the north edge; the project's own analysis at SS reads 2.71% on VDD and
  2.13% on VSS. Three grids were tried; the next step works on that channel itself
  ([runs/ir_and_idle_power.rst](runs/ir_and_idle_power.rst)).
- Idle power: 12.2% of the full load at SS against 12%. The idle block's clock trees and flop
  clock pins still draw 2.1 mW, and leakage 2.3 mW; leakage recovery, SLVT clock cells at a higher
  threshold and a deeper recovery were tried. Gating the idle subtrees at the root is an RTL
  change that this report would have to call for.
- The power and IR-drop checks run by hand (`make power` takes about an hour), not in CI. Their
  bad cases (`make check_power_bad`, `make check_ir_drop_bad`) were seen to fail on the layout
  with M7 straps every 10.8 um, not rerun on the layout of record.
- Surviving mutants 4, 24, 100, 102 and 106 cannot change an output (4, 24 and 106 only at C = 2);
  the run record on the bench argues each.
- The cell count lies well above the plan's estimate at every lane count; the trial synthesis
  record gives the causes. On the first routed layout about half of the 8,399 hold buffers
  (4,010) fed scan inputs.
- The locked limits give a planned size of 160,000 cells, where the requirements plan about
  80,000 (the project row `limits_cells`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through detailed routing and leakage recovery, equivalence of the routed netlist, the scan shift, the routed results, the feed points, the SLVT share, the floorplan check and the early sign-off on the placed layout, each own check with its bad case |
| `make flow` | synthesis, floorplan, macros, pins, grid, scan, placement, clock trees, repair, routing and leakage recovery |
| `make final` | fill, GDS and the hand-off views (netlist, LEF, SPEF, Liberty per corner, SDC per mode) |
| `make handoff` | gathers the hand-off views in `build/handoff` with a manifest: GDS, LEF, Liberty at the slow, typical and fast corners (each from a session of its own), netlist, SPEF, stand-alone SDCs of `func` and `shift` (the sign-off helper's reference registers written in) and the power reports of the full, partial and idle runs; each SDC must time exactly as the committed one (`make check_handoff_sdc`) |
| `make signoff` | from a clean checkout, builds the level to GDS and runs `make handoff`, stopping at a failure there; then runs the whole `signoff run` (only SIGNOFF PASS passes) and `check_clocks`, `check_slvt`, `check_power`, `check_scan`, `check_xstate` (the four-state run from reset), `check_equivalence`, `check_floorplan` and `check_feed_points`, each whatever the others gave, and fails at the end with the list of failures. There is one level, so its own timing is the flat timing |
| `make check_clocks` | insertion delay and skew at every corner and mode |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make check_equivalence` | proves the routed netlist equal to the RTL, scan held off |
| `make check_scan` | shifts a pattern through every scan chain of the routed netlist |
| `make power`, `make check_power` | simulates the final netlist under the full, partial and idle runs, reports standard-cell and macro power at SS and TT, and judges the two ratios at SS (about an hour, out of CI) |
| `make ir_drop`, `make check_ir_drop` | static drop of both rails at SS from the assumed M8 feed points, each macro at its own power plus 2 mW |
| `make feed_points`, `make check_feed_points` | writes, or compares, the feed points of sign-off's IR check (`signoff/feed_points.toml`) from the routed layout |
| `tools/run_bench.sh` | the top-level bench in either simulator, and the four-state runs |
| `tests/unit/run.sh` | unit benches of the pass-two datapath |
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
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each case
- [runs/](runs/runs.rst): the table of runs and a record of each run that decided something
