Both resets asserted at idle
============================

Release 1.1 put the control registers, the holding stage's data and the six store macros behind
clock gates of their own. Case R2 of the release 1.1 review asks for reset runs asserted during
idle, each reset alone and both, because a flop behind a closed gate sees no edge to take its
synchronous reset. The locked testbench asserts ``rst_n`` alone and ``axi_rst_n`` alone at idle,
but both together only under traffic or in ``test_mode``. This record covers the missing case,
both resets together at idle in functional mode, with a new unit bench.

The bench
---------

``tests/unit/openbill_icd_resets_tb.sv`` drives the whole block with ``scan_en`` and
``test_mode`` low, and ``tests/unit/run.sh`` builds and runs it with the other unit benches, so
CI's ``unit`` step runs it. Its codewords are real code words from the shared code model
(``tests/unit/icd_code_model_pkg.sv``), with information bits that carry their number, as in
the smoke bench. A corrupted codeword has every fourth equalized bit flipped and clean FFE-only
samples, so pass one fails and pass two converges with the zero working bank.

Each of six rounds runs as follows:

#. A commit of the (zero) shadow bank, then three codewords through both passes. Every
   ``clk`` gate must have pulsed during this traffic: the six unit gates, the control gate, the
   holding-stage gate, the four LLR store gates, the two FFE store gates and the working bank's
   gate.
#. Every register is read at idle. ``CTRL`` is then written away from its reset value and one
   coefficient word is written and read back.
#. The bench waits until the enable pin of every gate (read by hierarchical reference) is low,
   then waits the round's idle length. Every ``clk`` gate's enable must still be low when
   ``rst_n`` falls, and these and the coefficient gate's enable when ``axi_rst_n`` falls.
#. Both pins fall within one ``axi_clk`` period, each at a random offset to its clock at least
   3 ps from any edge. At every edge where the specification's synchronizer applies a reset,
   every gate of that domain must pulse, ``pcs_valid`` must be low and every AXI output must be
   zero.
#. After release, a read of ``STATUS`` must take its handshake at the fourth ``axi_clk`` edge
   after the first edge that samples ``axi_rst_n`` high, and show ``CORE_RESET`` as the
   synchronizer gives it. Every register must then read its reset value while the first
   codewords arrive.
#. The marker of the first codeword is sampled at the second ``clk`` edge after the first edge
   that samples ``rst_n`` high, the first pair that the specification lets the block take. Two
   more codewords follow. All three must come out in order, 28 words each, with the expected
   data, ``pcs_first`` and ``pcs_last``, and status (bit 7 back to 0, pass two back on). The
   counters must then count only these.

The rounds vary as follows. Hold lengths, offsets and the gap before the third codeword are
random, and ``+seed=N`` (or the simulator's own seed) changes them.

=====  =======================  ================  =========  ======  ===========  ======================
Round  Release order            Minimum length    Idle       CTRL    First        Other
                                                  cycles     before  codeword
=====  =======================  ================  =========  ======  ===========  ======================
0      ``rst_n`` first          no                0 to 9     0x0     pass two
1      ``axi_rst_n`` first      no                3 to 12    0x1     pass one     CTRL accesses under
                                                                                  CORE_RESET, a read
                                                                                  response waiting
2      within one clk cycle     no                41 to 50   0x2     pass two     read response waiting
3      ``rst_n`` first          ``rst_n``, 8 clk  1 to 10    0x0     pass one     lone pair, read
                                                                                  response waiting
4      ``axi_rst_n`` first      ``axi_rst_n``,    260 to     0x1     pass two     lone pair, CTRL
                                4 axi_clk         269                             accesses under
                                                                                  CORE_RESET
5      both at their minimum    both              700 to     0x2     pass one     lone pair
                                                  709
=====  =======================  ================  =========  ======  ===========  ======================

A lone pair is a valid pair without a marker at the edge before the first marker, which the
block must drop without a framing flag. The CTRL accesses under CORE_RESET are a write of 0x0 and
reads of CTRL and a counter, each answered SLVERR. A read response left waiting (``rready`` low)
must be dropped by ``axi_rst_n``.

Runs
----

Every run below is on commit 6132870, whose RTL and testbench are those of 95402d3. The machine
was shared, with a load average of about 8 to 19 on its 15 cores, so the times are longer than
on an idle machine.

=================================================  ===============================================
Run                                                Result
=================================================  ===============================================
``UNIT_BUILD_DIR=build/unit_full JOBS=3``          6 passed, 0 failed, in 958 s
``tests/unit/run.sh`` (all six benches)
Reset bench, Verilator, ``+verilator+seed+1``      PASS each, 36 codewords in 21,182 to 21,314
to ``+5`` (the binary that ``run.sh`` built)       cycles, 0.7 to 0.8 s each
Reset bench, the simulator, ``+seed=1`` to ``4``   PASS each, about 8 s each with its compile
Locked testbench ``+test=resets``, seeds 6 and 7,  PASS both, 15 s together
``tools/run_bench.sh`` in its simulator mode
Smoke bench, Verilator (command below), 95402d3    FAIL at its first check (see below)
=================================================  ===============================================

Across these nine passing runs, the core reset was applied at 8 to 58 ``clk`` edges and the AXI
reset at 4 to 13 ``axi_clk`` edges. Most of the unit step's time is spent building, as
Verilator's own build times in each bench's ``build.log`` show. The benches' runs take seconds.

==========================  =========
Bench                       Build (s)
==========================  =========
``icd_detector_tb``         9
``icd_redetect_tb``         9
``icd_mapper_tb``           10
``icd_canceller_tb``        238
``icd_syndrome_tb``         509
``openbill_icd_resets_tb``  176
==========================  =========

The reset bench adds about 3 minutes to CI's ``unit`` step, most of it the C++ compile of the
whole block. The step took 958 s here, over the 10 minutes aimed at, but the five older benches
alone took about 780 s of it under this load, against 1 min 54 s in the run record *Unit
benches: the decoder in the simulator, and the syndrome unit*. The step's time on an idle machine
was not measured.

The simulator was run through the tools include's ``SIMULATE`` command line, with a file list
made by hand in the build folder (not committed) of ``rtl/files.f``, the four memory models, the
clock gate cell, the code model and the bench:

.. code-block:: sh

   make SIM_THREADS=1 --eval 'resets-simulator: ; $(call SIMULATE,build/resets/files.f,openbill_icd_resets_tb,+seed=1)' resets-simulator

The random values differ between the two simulators, so a seed does not give the same rounds in
both.

Seen to fail
------------

Two faults were applied to scratch copies of ``rtl/icd_control.sv``. The committed RTL is
unchanged. The reset bench ran on each copy through the copy's own ``tests/unit/run.sh``
(Verilator, which stops at the first error) and in the simulator (``+seed=1``, which runs to the
end). Its messages come from the bench's ``fail`` task, line 135. The locked testbench ran
``+test=resets`` on each copy with ``BENCH_RTL_LIST=COPY/files.f tools/run_bench.sh MODE resets``
(seeds 6 and 7).

==============================  ============================  ==================================
Fault                           Reset bench                   Locked bench ``+test=resets``
==============================  ============================  ==================================
Core reset synchronizer         FAIL. First line in           FAIL in the simulator, both seeds:
clocked by the control gate's   Verilator: "arrival gate      "CORE_RESET low during rst_n".
output (the failing case of     closed at clk edge 1958,      Its ``rst_n`` alone at idle
R2)                             where the core reset is       catches it.
                                applied". The simulator run
                                goes on to 1,523 errors,
                                among them ``CTRL`` reading
                                0x0 and the counters their
                                old values after both
                                resets, "3 codewords never
                                came out", and a ``CTRL``
                                write answered OKAY under
                                ``CORE_RESET``.
Control gate not forced open    FAIL, one error in each       PASS in the simulator and in
by ``rst`` (its enable          round: "control gate closed   Verilator, both seeds.
register still resets to 1,     at clk edge 1958, where the
so the gate opens one edge      core reset is applied".
late)
==============================  ============================  ==================================

The second fault leaves the block's outputs as they are, because the control gate's enable
register is reset to 1 on the ungated clock and opens the gate one edge later, well within the
minimum length. The locked testbench cannot see it. The reset bench sees it because it holds
every gate to the specification's rule that every root-level gate is open from the third edge
after the pin falls.

The smoke bench
---------------

``tests/unit/openbill_icd_smoke_tb.sv`` is run by no make target, script or CI step. It was
built at 95402d3 with

.. code-block:: sh

   verilator --binary --timing -Wall -Wno-fatal -j 3 --build-jobs 3 --top-module openbill_icd_smoke_tb \
     -Mdir build/smoke/obj $(cat rtl/files.f) tb/macros/*.sv tb/cells/ICGx2_ASAP7_75t_R.sv \
     tests/unit/openbill_icd_smoke_tb.sv

and fails on the current RTL at its first check. ``ID`` reads 0x1CD00201 (2 blocks per cycle,
one iteration), and the bench expects 0x1CD00803, because it was written when the lane count was
planned at 8. Run again with ``+verilator+error+limit+100000``, it reports only that one error
(BENCH FAIL 1 errors): every codeword, status and latency check passes, with a latency of 487
cycles alone and 501 at full load, and 256 cycles per codeword. Its closing line was also
``BENCH PASS``, which ``tests/unit/run.sh`` does not read as a pass.

The bench now takes the lane count as a parameter, passes it to the block, and expects the
``ID`` register's lane count and iteration limit from it by the specification's table (1
iteration at 2 lanes, 2 at 4, 3 at 8). Its closing lines follow the other unit benches, and
``tests/unit/run.sh`` builds and runs it with them. Run alone through ``run.sh`` at 2 lanes, it
passed with its 27 codewords in 2 min 45 s, most of it the build. The failing run above is the
case where its ``ID`` check was seen to fail. Its other checks were not run against faults.

On the routed netlist
---------------------

With ``NETLIST`` defined, the bench reads each of its 16 clock gates at the kit cell that the
gate's wrapper becomes in the flat netlist (``\u_control.u_arrival_gate.u_cell`` and so on): the
cell's ``ENA`` pin in place of the wrapper's enable and its ``GCLK`` pin in place of the gated
clock. Everything else it checks is at the block's ports. ``make check_resets_netlist``
(``tests/unit/resets_netlist.mk``) runs it on the netlist that ``make check_scan`` reads
(``14_recover_power.v``, which equals ``final.v``), with the cell models of the scan shift
simulation and the four memory models, in the project simulator without timing, at seeds 1 and
2. CI runs it after the scan shift, and ``make signoff`` among its own checks.

It ran by hand on the routed netlist of release 1.1's layout, rebuilt by ``make signoff`` in a
fresh clone of commit 87631e4, whose layout inputs equal the release commit's (126,602 cells,
setup +10.0 ps at SS in the flow), and passed in 77 s with the cell models' build::

    seed 1: PASS openbill_icd_resets_tb: 6 rounds, 36 codewords in 21524 cycles
    seed 2: PASS openbill_icd_resets_tb: 6 rounds, 36 codewords in 21098 cycles

Seed 1 takes as many cycles as on the RTL in the same simulator. Its bad case,
``make check_resets_netlist_bad``, ties the ``ENA`` pin of both FFE history gates high in a copy
of the netlist (``tests/cases/resets_ffe_gate_open.py``), the netlist's counterpart of mutant 98
(``mutant_survivors_1_1.rst``), and the check fails on it, as it must::

    round 0: gates still open at idle, enables 011000000000000
    check_resets_netlist failed on the open FFE history gates, as it must

The bench names the 16 cells by their flat names, so a netlist in which a wrapper's cell is
named otherwise does not pass quietly: a copy with the arrival gate's cell renamed stopped the
simulator's compile with exit status 1 at the bench's two lines that name that cell, which fails
the check.

The run is zero-delay: it checks the netlist's function through both resets, not the timing of
the reset release.

Not run
-------

The reset bench was not run with timing on the netlist, at other lane counts than the RTL's
default of 2, or by sign-off's bench, mutant or coverage checks, which take only the locked
testbench. The smoke
bench was not run in the simulator, nor at 4 or 8 lanes. ``make ci`` as a whole was not run.
