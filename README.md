# openbill-icd

openbill-icd is the iterative canceller and LDPC detector of a multi-gigabit automotive
single-pair Ethernet PHY: the second detection pass of the long-reach mode, at 2.7 GBd PAM4 with
two symbols per 1.35 GHz cycle, under a rate-7/8 quasi-cyclic LDPC code of 1,024 bits. A
codeword that does not converge in its first decoding is cleaned of post-cursor ISI and residual
echo and decoded again. It is one flat ASAP7 hard macro with 17 SRAM macros, closed at 1.35 GHz
with an AXI4-Lite control port at 675 MHz.

![Routed layout](doc/layout.png)

The design is **not signed off**. The full design at `BLOCKS_PER_CYCLE = 2` is synthesized,
placed, routed and streamed to GDS. Sign-off's timing and layout checks pass on that layout, but
no whole `signoff` run has been made yet, and the power and IR-drop measurements are still to be
written. The RTL is not frozen.

## Targets and results

Function figures come from `signoff run --only lock,design,bench,coverage,mutants` on commit
31dc91f (RTL as of 964682f). Layout figures come from `make final` on commit 9d5dc84 and from
`signoff run --only` with the timing and layout groups on that layout
([runs/signoff_layout_partial.rst](runs/signoff_layout_partial.rst)), at the slow (SS, 0.63 V,
100 C), typical and fast corners with extracted parasitics, 5% OCV and the specification's
uncertainty.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock `clk` | 740.7 ps | setup slack +19.2 ps at SS (sign-off) | met |
| AXI clock `axi_clk`, synchronous 2:1 | 1481.4 ps | in the same run, no failing path | met |
| Hold, every corner | 8 ps uncertainty | slack +3.5 ps at FF (sign-off) | met |
| Modes | `func`, `shift` at 10 ns | both pass sign-off's slack check | met |
| Insertion delay, both clocks | at most 380 ps | `clk` 318.0 ps, `axi_clk` 200.0 ps at SS (flow's own check) | met |
| Skew, both clocks | at most 60 ps | `clk` 32.4 ps, `axi_clk` 7.4 ps at SS (flow's own check), 33.3 ps (sign-off) | met |
| SLVT share | at most 32% | 13.0% of 128,693 cells | met |
| Throughput, every codeword through pass two | at most 256 cycles per codeword | 255.91 (`+test=workload`, 152 codewords) | met |
| Latency, last pair to last word | at most 580 cycles | 490 (`+test=latency`) | met |
| Standard-cell power at idle | at most 12% of full load | not measured | open |
| Standard-cell power at partial load | at most 60% of full load | not measured | open |
| Static IR drop | at most 2% per rail | not measured | open |
| Outline | 3:2 at 56% starting utilization | die 247.05 x 164.70 um, core 240.57 x 160.38 um, 55.6% at start, 60.9% routed | met, not frozen |
| Pin sides, macro placement, layers | the plan's floorplan, M1 to M7 | floorplan check passes; signals on M2 to M7 | met |
| Router violations | none | 0 markers; sign-off's routing check passes | met |
| Planned size | about 80,000 cells | 106,590 synthesized at C = 2 (commit 964682f), 128,693 routed | over, see runs |
| Bench on the RTL | every run passes | 10 of 10 runs | met |
| Coverage | 90% of lines and branches | passes | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | met; 2 of 8 survivors caught since, 2 open |
| Routed netlist against the RTL | proved equal | proved, scan held off (`make check_equivalence`) | met |
| Scan shift, 16 chains | every chain flushes | all 16 chains, 25,174 flops (`make check_scan`) | met |
| Full sign-off | SIGNOFF PASS | not run | open |

## What is open

- A whole `signoff` run in both modes, with gate-level simulation, equivalence, structure,
  crossings, power, IR drop, DRC and LVS. The routed design holds about 129,000 cells, above the 110,000
  that sign-off is known to handle in one level on this machine, so that run may not fit.
- The project's own power scripts for the full, partial and idle runs, and the IR-drop analysis
  against the assumed M8 feed points.
- Two surviving mutants (22 and 102) have no test that reaches them; four more cannot change an
  output at C = 2. The run record on the bench lists each.
- The cell count lies well above the plan's estimate at every lane count; the trial synthesis
  record gives the causes.
- The locked limits give a planned size of 160,000 cells, where the requirements plan about
  80,000.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through detailed routing, equivalence of the routed netlist, the scan shift, the routed results, the SLVT share, the floorplan check and the early sign-off on the placed layout |
| `make flow` | synthesis, floorplan, macros, pins, grid, scan, placement, clock trees, repair and routing |
| `make final` | fill, GDS and the hand-off views (netlist, LEF, SPEF, Liberty per corner, SDC per mode) |
| `make check_clocks` | insertion delay and skew at every corner and mode |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make check_equivalence` | proves the routed netlist equal to the RTL, scan held off |
| `make check_scan` | shifts a pattern through every scan chain of the routed netlist |
| `tools/run_bench.sh` | the top-level bench in either simulator, and the four-state runs |
| `tests/unit/run.sh` | unit benches of the pass-two datapath |
| `python3 model/make_code_table.py` | regenerates the code's shift table |

Results go to `build/`, which may be a link to a cache folder. Each stage reruns only when the
content of its inputs changes. `doc/layout.png` is `build/flow/final.png` from `make final`,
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
