openbill-icd design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only
the requirements and the plan. Each worked concrete cases through it. The findings and the fixes
taken into the plan are below, with the test or run that covers each one. A second reading of
the plan, again with nothing run, gave the cases R1 to R5.

.. list-table::
   :header-rows: 1
   :widths: 40 8 26 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. With every codeword failing pass one, pass two of ``k`` ends 514 cycles after its pass one starts, past the 512 of two periods, so each codeword slips a cycle until latency passes 580 and arrival overwrites an unread LLR slot. Reordering the passes needs a two-deep decision buffer and can deadlock.
     - serious
     - Pass-two load starts once the decoder is free and no earlier than 37 cycles before the canceller ends, and reads a column only after its write-back. Pass two of ``k`` runs before pass one of ``k + 2``.
     - ``+test=workload`` (150 or more back-to-back failing codewords, latency held at its first value, every output against the model, FIGURE cycles_per_codeword), ``+test=pattern`` (fail, converge, converge, repeated 20 times), ``+test=latency`` (FIGURE latency_cycles), ``+test=spacing`` (codewords that all need pass two at every spacing from 257 to 320 cycles, with 1 to 3 idle cycles between them, and at the full rate with an idle cycle after every fourth; latency within 836 cycles and no stream climbing; ``make check_spacing_bad`` fails it on the one-reader transmit capture)
   * - 2. The first pair after idle is lost when the port registers sit behind the arrival gate, and the last pair when the gate closes before the stores are written.
     - serious
     - Port registers and a two-pair holding stage on the ungated clock, gate held open until the last write.
     - ``+test=framing`` (idle gaps of varied length, a marker in the first cycle after idle, a codeword ending just before idle), ``+test=first`` and ``+test=resets`` (a marker in the first cycle after ``rst_n``), ``+test=idle`` (a codeword after 6,000 idle cycles)
   * - 3. Coefficient writes during traffic mix old and new taps within one codeword.
     - serious
     - Shadow bank, and a commit into the working bank at a canceller codeword boundary, with a pending bit.
     - ``+test=axi`` (every coefficient rewritten under full load, commits at random times, each codeword matched to one set)
   * - 4. A reset of one domain alone corrupts a crossing, or the AXI slave answers OKAY for ``clk`` registers still in reset.
     - serious
     - Synchronizers that assert and release on the clock, synchronous resets elsewhere, crossing flops reset in their own domain, SLVERR while ``CORE_RESET``.
     - ``+test=resets`` (each reset alone and both, mid-traffic, in each cycle of a crossing, at minimum length, random start, an access in the first cycle after each reset)
   * - 5. The first codeword after reset or idle takes taps from soft symbols and transmit words never written, and X reaches the PCS in four-state simulation.
     - serious
     - Previous soft symbols count only when the previous codeword ended in the cycle before, the transmit ring is written by time with a fill count, and earlier taps see zero.
     - Four-state simulation of ``+test=xcheck`` through a first codeword that needs pass two (``make check_xstate``), and model comparison of the first codeword after reset and after idle (``+test=first``)
   * - 6. The cold echo window costs 33 to 39 cycles more than budgeted.
     - minor
     - Prefetch of the window during pass one, stated in the latency table.
     - ``+test=latency``, FIGURE latency_cycles
   * - 7. A gap in ``fe_valid`` inside a codeword misaligns the echo taps.
     - minor
     - A gap or an early marker is a framing error in the status, with no pass two.
     - ``+test=framing``
   * - 8. The decoder is estimated below its own floor, so the block may be 88,000 to 105,000 cells at C = 8, near the machine's limit.
     - serious
     - Estimates corrected (about 89,000 cells at C = 8, 68,000 at C = 4), and C set nearest 80,000 from the trial synthesis.
     - Trial synthesis cell count at C = 8 and the choice of C, in the run records
   * - 9. The stated dependency gap gave a six-cycle layer, not seven.
     - minor
     - Five stages restated, the dependent read six cycles after the last read.
     - Decoder unit run that measures the layer period and iteration length for each C
   * - 10. The LLR macros covered the middle of the west edge, where the ``fe_`` and ``tx_`` pins go.
     - minor
     - LLR macros as a two-by-two block in the north-west corner.
     - Floorplan check in CI (pin sides, macro positions and orientation)
   * - 11. The re-detect unit in the east sent the pass-two load across the die twice.
     - minor
     - Re-detect placed between the FFE history and the register file.
     - Placed timing report of the pass-two load path
   * - R1. A commit that waits for a failing codeword can copy a half-written second tap set written meanwhile.
     - serious
     - Copy at once when the canceller is idle, else at its next codeword boundary, and stall shadow writes while pending.
     - ``+test=axi`` (a commit on a good link copied while the canceller is idle, writes stalled while a commit is pending)
   * - R2. Flops behind closed clock gates never see the synchronous reset, so a codeword waiting in the decision buffer leaves after reset.
     - serious
     - Every ``clk`` gate is forced open while the synchronized reset is asserted, and the minimum reset length covers it.
     - ``+test=resets`` (reset while a codeword waits in the decision buffer)
   * - R3. A gap in ``tx_valid`` shifts every later echo tap of the codeword.
     - serious
     - Transmit ring written by time with a valid bit per cycle, so silent symbols count as zero and later ones keep their time.
     - The canceller's unit bench only (``tests/unit/icd_canceller_tb.sv``, in CI's unit step), which drops ``tx_valid`` one cycle in ten and checks every cleaned sample against its model. No run of the top-level bench drops ``tx_valid`` inside a codeword. ``+test=first`` drops it only during idle, inside the echo window of the first samples of the codeword that follows.
   * - R4. Two early markers let a later codeword overwrite the FFE slot of a good codeword before its pass two.
     - serious
     - At an early marker the new codeword takes the short one's slots, and the short one is never decoded.
     - ``+test=framing`` (two early markers around a good codeword that needs pass two)
   * - R5. The decoder has about 12 spare cycles at full load, not 33.
     - serious
     - Pass two budgeted at 124 cycles, both passes share a margin of 12 cycles, and the 33 cycles belong to the canceller.
     - ``+test=workload`` (FIGURE cycles_per_codeword over 150 codewords)
   * - Added after the review: a register-file macro read and written at one address in one cycle returns an undefined word.
     - check
     - None needed in the RTL, since no unit does it.
     - A check in the testbench's models of the register files, which stops the run. It starts once a store's two ports have been idle at one edge, as reset leaves them, since before that they carry the flops' power-up state. It held in every run of the top-level bench in both simulators, in the four-state and random-start runs, in the unit benches, and in sign-off's gate-level runs; it fails on its bad cases (``make check_memory_models_bad``).

Checked and found sound in the review: the code structure (degrees three and 24, rate 7/8, the
same number of missing block columns per lane at C = 2, 4 and 8, girth six, invertible parity
part), the fixed-point widths, memory capacities, word layouts and port rates, slot lifetimes
under the corrected schedule, pin counts per edge, macro area (3,134.6 um2), macro and port
timing, rotator path estimates, and the estimated idle and partial-load power ratios. Insertion
delay, skew and IR drop could not be judged from the plan and are left to runs.

Release 1.1 review
------------------

The plan for release 1.1's area and power recovery (the plan's section on the ungated root and
the idle power, and the scan and clock tree sections) was read once more against the
requirements and release 1.0's records, before any of it was built. Its cases are numbered R1
to R5 of this reading, apart from the first reading's.

.. list-table::
   :header-rows: 1
   :widths: 40 8 26 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. With the arrival holding stage behind a gate, the marker pair after idle lands in the port registers at one edge and must move into the holding stage at the next, but an enable registered a cycle ahead can only come from the port registers' valid, so the gate first opens an edge too late.
     - serious
     - The port registers and the holding stage's valid and marker bits stay on the root, and the 64 data bits go behind a gate enabled directly by the port registers' valid (and the first holding pair's, so the last pair of a codeword moves on).
     - ``+test=idle`` (6,000 idle cycles, then a codeword), ``+test=first`` (a marker at the first edge after reset, codewords after 100 and 20 idle cycles), ``+test=framing`` and ``+test=pattern``, every output against the model, on the RTL in both simulators and in sign-off's gate-level runs; the idle power run shows the gate closed (``runs/idle_power_1_1.rst``)
   * - R2. Moving every control flop that holds its value at idle behind a gate takes in the reset synchronizers and the root-gate enable registers, so a reset asserted at idle never reaches the block, and a closed enable register keeps the arrival gate shut for the next codeword.
     - serious
     - The synchronizers, the time base, every root-gate enable register, the port registers, the transmit capture's port registers and the AXI slave stay on the root. The control gate opens from the OR of every unit's request a cycle ahead, AXI writes to ``clk`` registers included, and every gate in front of flops that take a reset, the transmit readers' gates among them, is open while its domain's reset is asserted.
     - ``+test=resets`` (``rst_n`` alone and ``axi_rst_n`` alone at idle, accesses during and after each reset) and ``+test=axi`` (accesses under full load, and ``CTRL`` and coefficient writes cut by ``axi_rst_n`` in each ``clk`` cycle from before the slave samples the valids to after the handshake, with ``CTRL``'s and ``COMMIT``'s addresses on the bus in reset), on the RTL and in sign-off's gate-level runs. Both resets together at idle in functional mode: the unit bench ``tests/unit/openbill_icd_resets_tb.sv`` (every gate seen closed when the pins fall and open at each reset edge, every register at its reset value after, and codewords from the first pair after ``rst_n``, in six rounds), on the RTL in both simulators and in CI's unit step, and with each gate read at its cell on the routed netlist in the project simulator (``make check_resets_netlist``, in CI and ``make signoff``; zero-delay), ``runs/resets_at_idle.rst``
   * - R3. Ordering a chain's leaf groups by clock arrival alone scatters a chain of 1,611 flops across about 90 groups and the decoder, and a shift repair margin, not skew, may be what asks for the scan hold buffers. The latch rule also left out the SI hold time, uncertainty and OCV.
     - serious
     - A census of release 1.0's hold buffers by class and cause first. Groups are walked along the serpentine by location, and inside a group each hop goes from the later to the earlier arrival at FF in shift. A lockup latch goes only where the shift hold check, with its uncertainty, derates and the flow's margin, still fails.
     - ``runs/census.rst`` (skew causes every scan hold buffer), ``runs/scan_order.rst``, ``make check_scan`` (all 16 chains and their latches flush), hold at FF in shift in sign-off
   * - R4. Building the gated trees' last level in LVT inside the tree builder has no check per cell. A trial of 759 swaps took the flow's setup from +10.0 to +9.73 ps on a fresh load, and leaves balanced at SS shift at FF against the SLVT root leaves.
     - serious
     - A stage on the routed layout, after the tree and before the leakage recovery, moves one leaf at a time and keeps it only while setup at SS, hold at FF in both modes, insertion and skew hold with the flow's margins, then times everything afresh and sends back any move on a failing path.
     - The stage's log (cells tried, moved, refused and sent back, ``runs/clock_leaves.rst``), setup at SS and hold at FF in both modes in sign-off, ``make check_clocks``
   * - R5. Balancing all 16 chains within one flop would move about 566 ``clk`` flops onto the ``axi_clk`` chain.
     - minor
     - Only the 15 ``clk`` chains are balanced, and the ``axi_clk`` flops keep the last chain.
     - ``make check_floorplan`` (chains by clock and length), ``make check_scan``

ECO 1 review
------------

The plan for release 1.2, the ``RESCUED`` counter and ``STATUS.REVISION`` taken as a functional
ECO on release 1.1's routed database (the plan's section on ECO 1), was read against the
requirements, the plan and release 1.1's interface, RTL and records before the ECO was built. Its
cases are numbered E1 to E4. The tests and runs named here belong to the ECO candidate and run at
commit 23cf8ab, where ``eco/tb.patch`` is today's ``bench/rescued.patch``. From release 1.3 the
counter is in the RTL and the layout is built by the block's flow, so E3 and E4, which concern
patching a routed database, no longer apply, and E1 and E2 are covered by the block's own power
checks, equivalence check and bench.

.. list-table::
   :header-rows: 1
   :widths: 40 8 26 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. A full-load budget of release 1.1's measured 36.27 mW fails on a correct ECO layout, which removes nothing and adds 33 flops on the output gate, a loaded leaf and their leakage, about 10 uW in all.
     - serious
     - Full load no higher than release 1.0's 36.57 mW, release 1.1's own target, with idle at most 10%.
     - The power runs on the ECO layout at SS (full, partial, idle; ``make eco1_checks``, ``check_power`` and ``check_release`` with release 1.1's layout as the start), with the ratios and full load beside release 1.1's in the release notes and the run record *ECO 1*
   * - E2. A write to 0x020 was left out, and changing the shared error decode leaks a coefficient. Release 1.1 answers a write to word 8 with SLVERR and the patched RTL with OKAY, so equivalence fails on ``s_axi_bresp``. The decode also zeroes the read data, and for word 8 the read multiplexer falls to a coefficient word.
     - serious
     - The write response register joins the changed registers. The shared decode stays. The error of word 8 is cleared in front of both response registers while the core runs, and the counter and revision bits are ORed into the read data pins by address and accepted read, the counter's also by the core running.
     - Equivalence of the ECO's routed netlist with the patched RTL (``make eco1_checks``, CI, sign-off's equiv and rtl on the ECO configuration) and its bad case with the revision's read term left out (``make eco1_checks_bad``); the patched bench (``eco/tb.patch``, ``make eco1_bench``) reads and writes 0x020 with and without ``CORE_RESET``, reads it in the first cycle after the core reset ends, and reads 0x120 and 0x024 beside it, on the RTL in both simulators and in sign-off's gate-level runs of the ECO netlist; ``make eco1_bench_bad``
   * - E3. Repairing only touched paths misses what the ECO shifts. 33 new flops on the leaf nearest the PCS port registers more than double its load, so its sinks are clocked later and lose hold margin, and the router moves neighbours and clock trunks.
     - serious
     - New flops on leaf buffers of their own, the port registers' leaf keeping its load; after routing the whole block is extracted and timed at every corner and mode, and every end under the flow's margins is repaired; insertion, skew and port budgets measured again; antennas checked again.
     - Sign-off's slack, clocks and port checks on the ECO configuration; ``check_clocks`` on the ECO layout (both clocks, every corner); the ECO's stage log and the run record *ECO 1* (worst new paths before and after repair, the neighbours' ends that the repair and the threshold step took back to 10 ps)
   * - E4. Frozen placement conflicts with fill and sizing. The finish stage fills every gap, so new cells need fillers removed; upsizing a locked start cell widens it into its neighbour.
     - serious
     - Fillers removed only where new cells go, the cell budget leaving fill and taps out; start cells only change threshold, to a twin of the same footprint; other repair by new buffers and new cells. Sign-off's frozen check leaves fill out of its placement item and counts, so the removed fillers need no exception there, and the new clock leaves and sinks are its listed exception.
     - Sign-off's frozen check on the ECO configuration (343 cells added, none removed or moved, 96 resized to a threshold twin, its clock tree exception listed with its reason); ``check_release`` on the ECO (cells added at most 500); the fill stage's list of the 1,596 fillers removed under new cells, in the run record *ECO 1*
