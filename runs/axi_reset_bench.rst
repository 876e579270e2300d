Axi run: writes cut by axi_rst_n
================================

Up to a5ce53a the AXI write port carried out a write at every edge at which ``awready`` was
high, from the port registers sampled at the edge that raised it. When ``axi_rst_n`` falls
before that edge, the master drops the valids and may drive any address and data, as AXI allows
a master in reset. The slave then wrote with those. A ``CTRL`` write cut so while the master
drove ``CTRL``'s address with 0x0 cleared ``ENABLE`` and ``PASS2_EN``, and the block dropped
every codeword after the reset. With ``COMMIT``'s address and 0x1 on the bus, the canceller
copied the shadow bank without a request and ``BANK_PARITY`` turned. 8bc5400 carries out a
write only if both valids were still high in that sample. The bench missed the fault because
its master keeps the address and data of the cut write on the bus in reset, and the slave wrote
them again. This record covers the bench change that shows the fault.

The test
--------

The writes are a last part of the axi run, ``+test=axi +seed=8``, since sign-off takes no more
than twelve runs. ``bench/axi_reset.patch`` adds them to the copy of the locked bench after the
spacing run's patch (``bench/bench.mk``). ``+part=cut`` runs them alone after the configuration,
and ``+part=cut_ctrl`` or ``+part=cut_commit`` runs one kind.

We count clk cycles from the one in which the master raises ``awvalid`` and ``wvalid``, just
after an ``axi_clk`` edge. The slave samples the valids at the end of cycle 1, raises
``awready`` and ``wready`` at the end of cycle 3, and the handshake falls at the end of cycle 5.
``axi_rst_n`` falls once in the low half of each cycle from 0 to 6, at a drawn time, and stays
low for 4 or 5 ``axi_clk`` cycles. From the fall the master drives the valids low, with the
reset address and data below. The bench also checks that ``awready`` is high at the end of cycle
3 exactly when the fall comes in cycle 2 or later, so each fall lies where the table puts it.

=============  ================  =============  =======  =====================================
Kind           Write cut         Bus in reset   wstrb    Pending before the write
=============  ================  =============  =======  =====================================
CTRL           0x1 to ``CTRL``   0x004, 0x0     0xF      ``CTRL`` at 0x3
COMMIT         drawn to COEF1    0x00C, 0x1     0xF      a drawn ``COEF0`` that no commit copied
=============  ================  =============  =======  =====================================

We worked out each position from the RTL. The synchronizer first samples the low pin at the
``axi_clk`` edge after the fall and resets the port two ``axi_clk`` edges later.

============  ====================================  =========================  ============
Fall's cycle  State at the fall                     The slave                  ``CTRL`` after
============  ====================================  =========================  ============
0, 1          valids not yet sampled                never raises ready         0x3
2, 3          valids sampled, ready still low       raises ready at the end    0x3
                                                    of cycle 3, whose sample
                                                    is taken in reset, and
                                                    drops the write
4, 5          ready high, before the handshake      writes at the end of       0x1
                                                    cycle 5 with the write's
                                                    own address and data
6             handshake done                        writes at the end of       0x1
                                                    cycle 5
============  ====================================  =========================  ============

In cycles 4 and 5 the valids fall before the handshake edge, so the master sees no handshake,
yet the slave's sample from the end of cycle 3 still holds them and the write takes effect.
The bench expects exactly that. In the COMMIT kind the COEF1 write of cycles 4 to 6 lands in
the shadow bank, which the reset then clears, so every position expects ``CTRL`` at 0x3. After
each reset the bench reads ``CTRL``, then ``STATUS``, whose ``COMMIT_PENDING`` and
``CORE_RESET`` must be low and whose ``BANK_PARITY`` must be that of the bench's last commit.
It then sends one codeword drawn to need pass two and checks it against the model, as every run
does. After a ``CTRL`` write that took effect that codeword must come out without pass two, and
in the COMMIT kind its pass two must use the working bank the model holds. The bench writes
``CTRL`` back to 0x3 before the next cut.

Results
-------

A scratch copy of the bench that printed each mismatch instead of stopping, with no codewords,
showed the faulty RTL wrong at cycles 2 and 3 in both kinds and right at the other five. Since
the faulty RTL writes at the end of cycle 5 and the port is reset only at the end of cycle 7,
the unrequested commit request lasts one ``axi_clk`` cycle, long enough for an idle canceller to
copy the shadow bank::

    write to 004 cut by axi_rst_n in clk cycle 2: CTRL reads 00000000, expected 00000003
    write to 004 cut by axi_rst_n in clk cycle 3: CTRL reads 00000000, expected 00000003
    write to 104 cut by axi_rst_n in clk cycle 2: STATUS 00000100, expected BANK_PARITY 1 and no commit pending
    write to 104 cut by axi_rst_n in clk cycle 3: STATUS 00000104, expected BANK_PARITY 0 and no commit pending

The committed bench stops at the first mismatch. Results with the RTL of a5ce53a and 8bc5400,
the same in Verilator and in the simulator:

=======  ================  ==============================================================
RTL      Run               Result
=======  ================  ==============================================================
a5ce53a  whole axi run     ``BENCH FAIL: write to 004 cut by axi_rst_n in clk cycle 2: CTRL
                           reads 00000000, expected 00000003 (cycle 22949, test axi)``
a5ce53a  ``+part=cut``     the same message at cycle 1957
a5ce53a  ``cut_commit``    ``BENCH FAIL: write to 104 cut by axi_rst_n in clk cycle 2:
                           STATUS 00000100, expected BANK_PARITY 1 and no commit pending
                           (cycle 1991, test axi)``
8bc5400  ``+part=cut``     BENCH PASS, 14 writes cut, 3 of them wrote ``CTRL``
8bc5400  ``cut_ctrl``,     BENCH PASS (``cut_ctrl`` in the simulator only)
         ``cut_commit``
8bc5400  whole axi run     ``BENCH FAIL: watchdog: 0 codewords still expected (cycle 50001,
                           test axi)``, before the cut writes, as without this patch
=======  ================  ==============================================================

``make check_axi_reset_bad`` applies ``tests/cases/axi_write_without_valids.patch``, which
takes the write port back to release 1.3's, to a copy of the RTL and runs the axi run in the
simulator. It passed, seeing the cycle 2 message above, with the patch first made as the reverse
of 8bc5400 and again once it was made against edcd230.

The axi run on 8bc5400
----------------------

The whole axi run fails on 8bc5400 with or without this patch, in both simulators, while it
passed on a5ce53a in 21,421 cycles. In the register map checks, the locked bench's step that
holds a write response keeps the valids of its second write high for one ``axi_clk`` edge past
that write's handshake. The slave samples them there, raises ready once the response is taken,
and at the next edge finds no valids in its sample. 8bc5400 drops that write but leaves the
channel busy until ``axi_rst_n``, so the next write, to ``COEF0`` at cycle 1001, never gets its
ready and the run stops at its watchdog. a5ce53a wrote the same address and data a second time
there. In a scratch copy of the RTL that also frees the channel when ready is high over a
sample without both valids, the whole axi run with the cut writes passed in the simulator in
31,559 cycles. edcd230 makes the same change in the RTL: such a transfer is dropped with no
response and the channel is free again. On edcd230 (with the readers' gates of 292f4a0) all
twelve runs of the patched bench pass in the simulator, the axi run among them.

Run times
---------

Verilator, ``tools/run_bench.sh verilator`` with the patched bench, all twelve runs on 8bc5400,
on a machine shared with other runs (load between 8 and 16 during the second):

=========================  =============  =============
Run                        before patch   after patch
=========================  =============  =============
test=workload,seed=1       1.12 s         1.47 s
test=latency,seed=2        0.21 s         0.24 s
test=partial,seed=3        0.49 s         0.55 s
test=idle,seed=4           0.10 s         0.14 s
test=pattern,seed=5        0.39 s         0.48 s
test=resets,seed=6         0.42 s         0.54 s
test=resets,seed=7         0.58 s         0.58 s
test=axi,seed=8            0.69 s (FAIL)  0.76 s (FAIL)
test=framing,seed=9        0.20 s         0.25 s
test=first,seed=10         0.25 s         0.21 s
test=saturation,seed=12    0.46 s         0.43 s
test=spacing,seed=13       11.49 s        13.76 s
total                      16.40 s        19.42 s
=========================  =============  =============

Both axi runs stop at the watchdog's 50,001 cycles, so their times are not those of a whole
run. The rise in the total comes from the machine's load, mostly in the spacing run, which the
patch does not change. The cut writes alone (``+part=cut``, 10,575 cycles with the
configuration) took 0.29 to 0.54 s in Verilator on 8bc5400. On the scratch RTL above, the whole
axi run with the cut writes passed in Verilator in 0.96 to 1.32 s over three runs of its binary,
for 31,559 cycles against the 21,421 of the run without them, so the patch adds about half a
second to a bench of 15 to 21 s.

Not run
-------

Sign-off's function checks (design, bench, gate level, coverage, mutants) were not run on this
patch, and no netlist ran it. A whole axi run that passes on committed RTL was not seen, since
8bc5400 locks the write channel first. Falls in the high half of a clk cycle, other seeds, and
reads or coefficient writes cut the same way were not tried. The read channel also answers from
the sample taken at the edge that raised ``arready`` without looking at its valid, but a read
changes no register, and what the slave returns to a master in reset is not checked.
