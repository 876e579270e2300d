openbill-icd design plan
========================

openbill-icd is the second detection pass of the long-reach receiver in a multi-gigabit
automotive single-pair Ethernet PHY. Samples arrive at 2.7 GBd PAM4, two symbols in each
1.35 GHz cycle, and every 1,024-bit codeword of a rate-7/8 quasi-cyclic LDPC code is decoded
once from the equalized samples. A codeword that does not converge there is decoded a second
time: we cancel post-cursor ISI and residual echo from the FFE-only samples, using the soft
symbols of the first pass and the local transmit symbols, and detect the cleaned samples again.
The block is one flat ASAP7 hard macro with 17 SRAM macros. The datapath runs on ``clk``
(740.7 ps) and the AXI4-Lite control port on ``axi_clk`` (1481.4 ps), the same source divided
by two.

This document is the specification. The ports, registers, framing rules and resets are in
*openbill-icd interface*, the unit port lists in *openbill-icd unit interfaces*, the
integration notes in *openbill-icd integration notes*, and the review of this plan in
*openbill-icd design review*.

Function
--------

Every number in this section is normative. The reference model (``tb/icd_model_pkg.sv``)
implements it bit for bit, and the RTL must match the model at the ports.

Symbols and bits
~~~~~~~~~~~~~~~~

A codeword is 256 sample pairs. Pair ``p`` carries symbols ``2p`` (bits 7:0 of the port, the
earlier) and ``2p + 1`` (bits 15:8). Symbol ``s`` carries codeword bit ``2s`` as its most
significant Gray bit and bit ``2s + 1`` as its least significant. The Gray map is the same for
received samples and transmit symbols:

==========  =====  ==============  =================
Bits b1 b0  Level  Nominal sample  Soft-symbol value
==========  =====  ==============  =================
00          -3     -96             -12
01          -1     -32             -4
11          +1     +32             +4
10          +3     +96             +12
==========  =====  ==============  =================

Block column ``b`` of the code holds bits ``32b`` to ``32b + 31``, so it is carried by pairs
``8b`` to ``8b + 7``. Block columns 0 to 27 are the 896 information bits and 28 to 31 the
parity.

Detector
~~~~~~~~

A sample ``x`` is an 8-bit two's-complement number. Its two bit LLRs are 6-bit numbers that
saturate symmetrically to -31 and +31, where a positive LLR favours bit 0::

    llr_b1 = sat31(floor(-x / 4))
    llr_b0 = sat31(floor((|x| - 64) / 4))

``floor`` rounds towards minus infinity (an arithmetic shift right by two). For example
``x = 33`` gives ``llr_b1 = -9`` and ``llr_b0 = -8``, and ``x = -128`` gives ``+31`` and
``+16``. The arrival unit runs two detectors on the equalized samples, and the re-detect unit
sixteen on the cleaned samples.

Code
~~~~

The parity-check matrix has four layers of 32 block columns, each block a 32 x 32 circulant or
empty. Block column ``b`` is empty in layer ``(b + floor(b/8)) mod 4``. In layer ``l`` check
``j`` (0 to 31) of a non-empty block with shift ``s`` connects to bit ``32b + ((j + s) mod 32)``.
The shifts come from a seeded search (``model/make_code_table.py``, seed 20261223) that
rejects any 4-cycle and any singular parity part, so the girth is at least six and the 128 x 128
parity part is invertible over GF(2). The table is generated into ``rtl/icd_code_pkg.sv`` and
here, with ``-`` for an empty block:

.. include:: code_table.rst

Decoder
~~~~~~~

The decoder runs layered offset min-sum. Each pass starts with every a-posteriori LLR (APP)
equal to the channel LLR of its bit, sign-extended to 8 bits, and every check-to-variable
message ``R`` equal to zero. One iteration processes layers 0, 1, 2 and 3 in that order. For
every check ``j`` of layer ``l`` and each of its 24 bits ``v``:

1. ``Q(v) = APP(v) - R_old(j, v)``, a 9-bit number.
2. ``sign(v) = Q(v) < 0`` and ``mag(v) = min(|Q(v)|, 15)``.
3. Over the 24 bits, ``min1`` is the smallest ``mag``, ``min2`` the smallest of the others (equal
   to ``min1`` when the smallest occurs twice), and ``parity`` the exclusive OR of all signs.
4. ``R_new(j, v)`` has the sign ``parity xor sign(v)`` and the magnitude
   ``max(m - 1, 0)``, where ``m`` is ``min2`` for the bit that gave ``min1`` and ``min1``
   otherwise. The magnitudes therefore run from 0 to 14.
5. ``APP(v) = sat127(APP(v) + R_new(j, v) - R_old(j, v))``, saturating symmetrically to -127
   and +127.

Every bit has one edge in each layer in which its block column is not empty, so the order of
the checks within a layer does not matter. A layer always sees the APP values that the layer
before it wrote.

After every iteration the decoder forms the 128-bit syndrome of the hard decisions (bit
``v`` is 1 when ``APP(v) < 0``). A zero syndrome ends the pass early as converged. Otherwise the
pass ends as not converged after the iteration limit. The limit follows from the schedule below
and is 3 at ``BLOCKS_PER_CYCLE = 8``, 2 at 4 and 1 at 2. Every pass runs at least one iteration.

Mapper
~~~~~~

After pass one each symbol's two APP values ``L1 = APP(2s)`` and ``L0 = APP(2s + 1)`` give a
5-bit soft symbol, the expected level in quarter-level units. With the bucket
``q(L) = min(|L|, 31) >> 2`` and the table ``T = {0, 2, 4, 5, 6, 7, 7, 8}`` (an eighth of
``tanh``)::

    a1   = T[q(L1)]
    g0   = T[q(L0)]           when L0 >= 0, else -T[q(L0)]
    mag  = (a1 * (16 + g0) + 8) >> 4
    soft = mag when L1 < 0, else -mag

``soft`` lies between -12 and +12. A strong ``+3`` symbol gives +12 and a strong ``+1`` gives +4.
The full table over both buckets is in ``tb/icd_model_pkg.sv``.

Canceller
~~~~~~~~~

For each sample ``n`` (0 to 511) of a codeword that needs pass two, with its FFE-only sample
``x(n)``, the canceller computes::

    P = sum over k = 1..24 of c(k) * s(n - k)
    E = sum over j = 0..63 of e(j) * 4 * t(n - j)
    y(n) = sat128(floor((64 * x(n) - P - E + 32) / 64))

``sat128`` saturates to -128 and +127, so the sum is rounded half up and kept to 8 bits. The
coefficients ``c`` and ``e`` are 10-bit two's-complement numbers from the working bank at the
start of this codeword's canceller run. ``s(m)`` is the soft symbol ``m`` of this codeword from
pass one. For ``m < 0`` it is soft symbol ``512 + m`` of the previous codeword when that codeword
ended (its 256th pair) in the cycle just before this codeword's first pair, and zero otherwise.
``t(u)`` is the level (-3, -1, +1 or +3) of the transmit symbol that was on ``tx_symbol`` at
symbol time ``u``, where a transmit symbol and a sample that enter the ports in the same cycle
and lane have the same symbol time. It is zero where ``tx_valid`` was low, and before the first
cycle after reset. The cleaned samples go through the detector, and pass two decodes them from
zero messages.

The products ``c(k) * s`` are formed with radix-4 Booth recoding of the soft symbol, as in the
multiplier of *Standard-Cell Self-Timed Multiplier* (Killpack, Mercer and Myers), section on
partial product generation. Only its recoding is used. The transmit taps need no multiplier,
since ``4 t`` is one of -12, -4, +4 and +12.

Passes and results
~~~~~~~~~~~~~~~~~~

A codeword that converges in pass one is sent with its pass-one decisions. Otherwise it runs
pass two, unless it has a framing gap or ``CTRL.PASS2_EN`` is low, and is sent with the
decisions of its last pass. Word ``w`` (0 to 27) of a codeword on ``pcs_data`` holds bits
``32w`` to ``32w + 31``, bit ``i`` of the word being bit ``32w + i``. Codewords leave in the
order of their markers. ``pcs_status`` is given in *openbill-icd interface*, section PCS stream.

Architecture
------------

Units
~~~~~

==================  ===========================================================  ===============
Unit                Function                                                     Cells at C = 8
==================  ===========================================================  ===============
``icd_arrival``     port registers and holding stage, framing, 2 detectors,        2,700
                    LLR and FFE history writes
``icd_tx_capture``  transmit ring by time, echo window prefetch                    800
``icd_decoder``     APP register file, forward and reverse rotators, 32 check-     58,000
                    node units, write-back adders, layer scheduler, syndrome
``icd_redetect``    16 detectors on the pass-two load path                         1,600
``icd_mapper``      16 table mappers, soft-symbol store writes                     1,500
``icd_canceller``   88 taps for two samples a cycle, working coefficient bank,     15,000
                    rounding and saturation
``icd_output``      decision buffer of 28 x 32 bits, PCS stream and status        1,800
``icd_axi_regs``    AXI4-Lite slave, register file, shadow coefficient bank       2,600
``icd_control``     pass scheduler, clock-gate enables, reset synchronizers       1,500
==================  ===========================================================  ===============

SRAMs, clock gates and synchronizers sit behind the wrappers ``icd_rf_32x46``,
``icd_rf_64x64``, ``icd_rf_128x64``, ``icd_sram_256x32``, ``icd_clock_gate`` and
``icd_reset_sync``. ``icd_detector`` is the one detector that the arrival and re-detect units
share.

The sizing parameter ``BLOCKS_PER_CYCLE`` (C) is 2, 4 or 8. The trial synthesis counts the
cells at C = 8, and C is then set to the value whose count lies nearest 80,000. It gave about
153,000 cells at C = 8, 121,000 at C = 4 and 107,000 at C = 2, so the block is built at C = 2,
with an iteration limit of one per pass. The figures and their causes are in the run records
(trial synthesis). The estimates in the table above are the plan's, at C = 8.

Data flow
~~~~~~~~~

The arrival unit registers the front-end ports on the ungated clock and keeps two pairs in a
holding stage while the arrival clock gate opens. It counts pairs from the marker, detects the
equalized samples and writes the LLRs of each block column into the codeword's slot of the
channel LLR store, and the FFE-only samples into the codeword's slot of the FFE history.

The decoder loads a codeword one block column a cycle into its APP register file and decodes
it. At the end of pass one the extraction reads the register file one block column a cycle. The
mapper writes the soft symbols to the soft-symbol store and the hard decisions of the 28
information block columns go to the output unit. A converged codeword is sent. Otherwise the
canceller runs over the codeword at two samples a cycle and writes each cleaned block column
back over the FFE-only block column that it came from. Pass two loads the codeword from the FFE
history through the sixteen re-detectors, decodes it and sends its decisions.

Decoder schedule
~~~~~~~~~~~~~~~~

Lane ``c`` of the decoder serves the block columns ``b`` with ``b mod C = c``. Each layer misses
the same number of block columns in every lane, for C = 2, 4 and 8 alike, so a layer streams
``24 / C`` block columns through each lane. A lane reads its block column from the register file
through a ``32/C``:1 multiplexer and rotates it into check order. The check-node units merge the
lanes into min1, min2, index and sign parity. At write-back the new and old messages give a
6-bit delta per edge (at most 28 in magnitude), which the reverse rotator returns to column
order, and the register file adds it to the stored APP with saturation.

Five pipeline stages lie between a layer's last read and the first read that depends on it
(subtract, minimum, delta, reverse rotation, then add and write), so that read comes six cycles
after the last read. The next layer first reads the ``8 / C`` cycles of block columns that the
previous layer did not touch.

===  ========================  ============  =========  ====================
C    Read cycles per layer     Layer period  Iteration  Iteration limit
===  ========================  ============  =========  ====================
8    3                         7             28         3
4    6                         9             36         2
2    12                        13            52         1
===  ========================  ============  =========  ====================

The iteration limit is the largest count for which both passes and their loads fit the
decoder's share of 256 cycles at full load (below). The syndrome is formed from the register
file two cycles after an iteration's last write, before the first write of the next iteration,
which the schedule places five cycles after its first read.

The check-node message of a row holds min1, min2 (after the offset), the index of min1 (5 bits),
24 signs and the parity, 38 of the 46 bits. The check-node store has two regions addressed by
the codeword's slot bit, and a codeword keeps its region from pass one to pass two. Each of the
eight macros holds four rows of a layer, so a layer's 32 rows are read in four cycles. In the
first iteration of a pass the decoder ignores what it reads and takes zero messages.

Memories
~~~~~~~~

=====================  ======================  =====  ============================================
Store                  Macro                   Count  Word and use
=====================  ======================  =====  ============================================
Check-node messages    ``fakeregfile_32x46``   8      one check row; address ``{region, layer, row/8}``
Channel LLRs           ``fakeregfile_64x64``   4      8 LLRs (48 bits); macro ``m`` holds LLRs
                                                      ``8m`` to ``8m+7`` of a block column at
                                                      address ``{slot, column}``
Soft symbols           ``fakeregfile_64x64``   2      8 symbols (40 bits); macro ``m`` holds
                                                      symbols ``8m`` to ``8m+7`` of a block column
                                                      at address ``{slot, column}``
FFE history            ``fakeregfile_128x64``  2      8 samples; macro ``m`` holds samples ``8m``
                                                      to ``8m+7`` of a block column at address
                                                      ``{slot (2 bits), column}``
Transmit history       ``fakeram7_256x32``     1      four cycles of transmit symbols by time
=====================  ======================  =====  ============================================

Lane ``i`` of a word occupies bits ``W*i + W-1`` to ``W*i`` for an item of ``W`` bits. Unused
bits are written as zero.

The FFE history is shared in a fixed frame of eight cycles, counted by the free-running
``frame_phase`` (the low three bits of the cycle counter in ``icd_control``). The read port
belongs to the canceller in phase 0 and to the pass-two load in phases 1 to 7. The write port
belongs to the canceller's write-back in phase 0 and to the arrival unit in phase 4. A block
column is read and written whole, across both macros at one address.

The transmit history is written by time, whatever ``tx_valid`` is. Word ``a`` holds the four
cycles whose cycle count has bits 9:2 equal to ``a``. Cycle ``i`` of the word stores its two
symbols in bits ``4i + 3`` to ``4i`` and ``tx_valid`` in bit ``16 + i``, so the ring holds 1,024
cycles and a symbol sent with ``tx_valid`` low reads as zero. The single port takes one write
and up to two reads in each four cycles, in fixed phases: the write in phase 0, the reader of the
running canceller run in phase 2 and the reader that seeks the next run's window in phase 3. A
fill count since reset marks words that were never written, and they also read as zero.

Every macro has a typical timing view only, so its timing is derated by 10% and every figure
that rests on it is an estimate.

Timeline and budgets
~~~~~~~~~~~~~~~~~~~~

Latency counts from the cycle of a codeword's last front-end pair to its last ``pcs_data``
word, for a codeword alone in the block that runs the full iteration limit in both passes.

================================================  ======  =======
Step                                              Cycles  Ends at
================================================  ======  =======
Holding stage, detection and LLR write            5       5
Pass-one load                                     33      38
Pass one, 12 layers of 7                          84      122
Last write-back and syndrome                      3       125
First soft symbols written                        3       128
Canceller fill and 256 cycles                     264     392
Last cleaned sample written back                  3       395
Pass-two load ends behind it, with re-detection   2       397
Pass two                                          84      481
Last write-back and syndrome                      3       484
28 output words and output register               30      514
================================================  ======  =======

This leaves 66 cycles against the 580 of the specification. At C = 2, where each pass runs one
iteration, a codeword alone in the block that runs both passes leaves 484 to 491 cycles after its
last pair, the spread coming from the phase of the eight-cycle frame at which it arrives. The canceller's fill assumes that
the echo window of its first sample pair was prefetched from the transmit history during pass
one. Without it the cold window would cost up to 39 more cycles. Under load the window of the
next run is prepared while the current run streams: the capture has a second reader that seeks
the next start time in a read slot of its own and holds that window, and the running run's reader
takes it over at the run boundary. So the next run follows with no gap whatever the spacing of
the two codewords, and the canceller keeps pace at every arrival rate up to the rated one.

At full load every codeword fails pass one and one codeword arrives every 256 cycles. Counting
from codeword ``n``'s last pair, pass one of ``n + 1`` holds the decoder until cycle 381. Only
then can the pass-two load of ``n`` start, and at one block column in seven of every eight
cycles it takes 37 cycles, so it ends at 418. Pass two releases the decoder at 505, and the next
pass-one load is due at 517. The decoder is therefore busy 120 cycles in pass one and 124 in
pass two of every 256, and both passes with their loads share a margin of 12 cycles, less the
skew between an extraction and the load behind it. The 33 cycles between the turbo loop (479
cycles from pass-one load start to pass-two release) and two codeword periods belong to the
canceller alone, which is busy 256 of every 256 cycles and can never recover a cycle.

At spacings between 256 and about 445 cycles, pass one of ``n + 1`` is ready before pass two of
``n`` and goes ahead of it, as the first scheduling rule below allows. Latency then follows the
spacing, at C = 2 about 501 cycles plus the idle cycles between codewords, up to about 690
cycles. This is the case for which the interface gives 836 cycles (580 plus one codeword
period) under load, rather than the 580 of a codeword alone.

Scheduling rules:

* The decoder runs one pass at a time, in the order pass one of ``n``, pass one of ``n + 1``,
  pass two of ``n``, pass one of ``n + 2``. Pass two of a codeword always runs before pass one of
  the codeword two behind it.
* The pass-two load starts once the decoder is free and no earlier than 37 cycles before the
  canceller ends, and reads a block column only after the canceller has written it back.
* A load writes a register-file block column only after the extraction before it has read that
  column.
* A codeword that converges in pass one while the one before it is still in the canceller or
  pass two waits in the decision buffer. The decisions of a codeword that is next in order
  stream from the extraction to the PCS.

Clocks, resets and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks enter on the north edge and are timed together as synchronous, with rising edges
aligned, so no synchronizer is used between them. The AXI slave and its register file run on
``axi_clk``. Coefficients are written to a shadow bank there. A commit copies the shadow bank
into the working bank in the ``clk`` domain at once when the canceller is idle, and otherwise
at the boundary before its next codeword, so a codeword is never cancelled with mixed taps.
Back-to-back runs overlap by the canceller's fill, so the boundary is the cycle in which the tap
stage is empty or holds the last pair of a run. A commit that is pending when a run starts is
used by that run.
While a commit is pending, AXI writes to the shadow bank and to ``COMMIT`` are stalled, so the
wait is bounded by one canceller run (about 270 cycles of ``clk``).

Each reset passes a two-flop synchronizer (``icd_reset_sync``) in its own domain, which asserts
and releases it on that domain's clock, and every other flop takes a synchronous reset from it.
Flops that launch into the other domain are reset from their own domain's synchronizer, so every
crossing stays timed. While the synchronized ``rst_n`` is asserted, every root-level gate of
``clk`` and every gate in front of flops that take a reset is forced open, so that every such flop
sees the reset, and the AXI slave answers accesses to ``clk``-domain registers with SLVERR and no
effect. The lower gates of the register-file columns and the check-node groups stand in front of
datapath flops alone, which take no reset because a pass writes them before it reads them.

Clock gates sit near the root of ``clk``, one each for arrival, decoder, mapper and extraction,
canceller, pass-two load, output and coefficient writes, with gates for each block column of
the register file and each check-node register group below them. Each root-level enable comes
from a register clocked by the ungated root beside its gate, and the pass scheduler sets it one
cycle ahead, so that enables from framing and the syndrome do not meet a late clock. The arrival
gate cannot be predicted, so it opens from the registered ``fe_valid`` while the holding stage
keeps the first two pairs, and stays open until the last pair has been written to the stores.

Only a few registers stay on the ungated root of ``clk``: both reset synchronizers, the time
base, every gate-enable register, the front-end port registers with the valid and marker bits of
the port and holding stages, and the transmit capture's port registers, packer, fill and idle
counts and run hand-over flag, with the transmit history, which is written every four cycles even
at idle. On ``axi_clk`` the AXI slave stays on the root. Every other register and macro sits
behind a gate. The gates below are each built through ``icd_clock_gate`` and forced open while
the synchronized ``rst_n`` is asserted. The first four take ``test_mode`` as their test enable
and the readers' gates ``scan_en``.

========================  ========================================  =========================================
Gate                      Clocks                                    Enable
========================  ========================================  =========================================
``u_control_gate``        pass scheduler, codeword table, queues,   registered OR of every unit's request,
                          load and extraction state, canceller      the arrival unit's warning before a
                          start, prefetch, the mapper's hold        record, a ``CTRL`` write, the pass-one
                          count, and ``CTRL``                       and pass-two queues, and every unit
                                                                    gate's enable register
``u_hold_gate``           the holding stage's 64 data bits          the valid bits of the port register and
                                                                    the first holding pair, not registered
``g_llr_store_gate[m]``   channel LLR macro ``m``                   registered, a pass-one load launching or
                                                                    reading, or the arrival unit's next
                                                                    write to macro ``m``
``g_ffe_store_gate[m]``   FFE history macro ``m``                   registered, a canceller run starting or
                                                                    in progress, a pass-two load launching
                                                                    or loading, or the arrival unit's next
                                                                    write
``u_seek_gate``           the seek reader's target, cursor and      a seek, an accepted request or a run
                          window                                    taking the window over, not registered
``u_seek_queue_gate``     the seek reader's queue, read word and    a seek, a read in flight, or phase 3
                          queue count                               with the queue not full, not registered
``u_run_gate``            the run reader's cursor, echo window      a take-over or an echo advance, not
                          and run length                            registered
``u_run_queue_gate``      the run reader's queue, read word and     a take-over, a pop, a read in flight, or
                          queue count                               phase 2 with the queue not full, not
                                                                    registered
========================  ========================================  =========================================

Each registered enable is set one cycle before the edge at which its registers must load or
its macro is read or written, like the unit gates above. The control registers take the
outputs of the gated units one edge after those units change them, so the control gate also
stays open one edge after every unit gate. The arrival unit's warning is the last pair of a
codeword in the holding stage, one cycle ahead of the record. A ``CTRL`` write opens the gate
from the input of its write strobe. A store gate opens one cycle before a load's first read,
a canceller run or a write, and closes once no access is due, a few edges after the last at
most.

The holding gate cannot take a registered enable. After idle the marker pair lands in the port
registers at one edge and must move into the holding stage at the next, but a registered enable
could only come from the port register's valid and would open the gate one edge later. The
first holding pair's valid is part of the enable so that the second holding pair still takes
the last pair of a codeword.

The readers' gates cannot take registered enables either, because a step of the seek cursor or
a tap of a streaming run must move their registers at the next edge. Each enable is the OR of
the cycles in which its group can change, from the readers' own signals in the same cycle.

At idle (clocks running, configuration written, ``fe_valid`` low, ``tx_valid`` high) only the
front-end port registers, the valid and marker bits of the holding stage, the transmit capture's
ungated registers and the transmit history, the time base, the gate-enable registers and the
clock roots toggle.

Test mode
~~~~~~~~~

In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high, every clock gate
is open through its test enable, and the reset synchronizers are bypassed (``test_mode``). The
unit gates, the coefficient gate and the transmit readers' gates take ``scan_en`` as their test
enable, and the control, holding and store gates take ``test_mode``, so those stay open in
capture as well. There are 16
chains, stitched after clock tree synthesis. A chain holds flops of one clock only, and the last
chain carries the ``axi_clk`` flops. No chain ends on a synchronizer's first stage. A chain
walks the flops of one clock leaf net together, from the later to the earlier clock arrival,
and a hop that still misses hold in shift gets a lockup latch, transparent while the launching
clock is low.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 3:2 and starts at 56% utilization, counted as cell and macro area over the core.
It was fixed at RTL freeze from the frozen netlist at ``BLOCKS_PER_CYCLE = 2``: 16,501.3 um2 of
cells, 1,835.2 um2 more once the flops become scan flops, and 3,134.5 um2 of macros, so
21,471 um2 that need 38,341 um2 of core at 56%. A 3:2 core of that area is 159.9 um high, which
rounds up to 594 rows of 0.27 um (an even count), 160.38 um. Its width is 4,455 sites of
0.054 um, 240.57 um. The die adds eight rows (2.16 um) above and below for the pins and is
exactly 3:2, 247.05 x 164.70 um (40,689 um2), which leaves 60 sites (3.24 um) at each side. The
core starts at 55.6%. The floorplan script takes these numbers as they are, so that a later
netlist changes the utilization and not the outline. The macro pins are M4 squares
on one edge of each macro, with the supply bars close behind them, so the router can reach them
only along their own M4 tracks. Every macro therefore stands upright, its pins on its east or
west edge, and the macros stand in pairs that face each other across a channel of rows, so that
every pin faces logic. A macro turned to put its pins north or south left hundreds of pins with
no access point in the first routing run.

===============  ==============================================================================
Region           Contents
===============  ==============================================================================
West, middle     ``fe_`` and ``tx_`` pins, arrival and transmit capture
North-west       four channel LLR macros as a two-by-two block in the corner
South-west,      FFE history, transmit history and soft-symbol macros in a row of facing pairs
south            along the south edge, the canceller above them, re-detect between the FFE
                 history and the register file
Centre           APP register file in lane columns, rotators between it and the check-node array
North            eight check-node macros in a row of facing pairs along the north edge above the
                 check-node array, AXI logic north-west of centre
East             output unit, decision buffer, ``pcs_`` pins
South            test pins
===============  ==============================================================================

The grid has M1 and M2 rails under M5 and M6 straps every 5.4 um and M7 straps every 2.7 um,
with the M7 straps running north to south as the block's supply pins. Over each memory macro,
M5 straps of 0.408 um every 1.08 um meet the macro's thin M4 supply bars with several cuts at
each crossing. The chip's grid is on M8 and M9, and its M8 straps are assumed to
cross the block every 20 um for each rail. Those crossings are the feed points for IR analysis,
with 2 mW added for each macro. Signals stay on M1 to M7.

The RESCUED counter and ECO 1
-----------------------------

The ``RESCUED`` counter at 0x020 and the ``REVISION`` field in ``STATUS`` bits 11:8 (interface,
section Registers) let software see how many codewords per link only pass two decoded, which is
the canceller's worth in the field. They are part of the RTL, and the block's flow builds them
with the rest of the layout.

They were first added as a functional ECO on release 1.1's finished database, so that release
1.1's placement, clock tree and routing could stay. That ECO layout (the release 1.2 candidate)
was closed and passed a whole sign-off run of its own configuration, but it was never released,
because the transmit capture's fix for spacings above 256 cycles changes logic all through the
capture and is built as a new layout. The ECO's patches and stages (``eco/``, ``flow/eco1/``,
``signoff/openbill_icd_eco1.toml``) stay in the tree outside the build, and run at commit 23cf8ab
with ``make eco1``. The rest of this section describes them.

How the database is patched
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- New registers. The 33 registers that the new synthesis has and release 1.1 lacks
  (``u_output.rescued_count[31:0]`` and ``u_output.count_rescued``) come with their data cones
  from the new synthesis (``flow/eco1/cones.py``). A cone is walked back from each data pin until
  a net carries a value that already exists in the layout. Such values are found by simulating
  both netlists from the same random values on ports and register outputs, so a net whose
  logic synthesis built differently (the core reset's test-mode bypass, for one) is still
  matched. Every cell walked through is new. Each new register is the SDFH scan twin of its
  synthesized flop, at drive 2.
- Start values. A new pin that reads an existing value is connected to the nearest net that
  carries it, and only to nets driven by buffers or inverters of drive 2 or more where the value
  has a tree. Four or more readers near each other share a new buffer. An early trial that
  took the reset tree's root net added 12 ps to every reset path of the PCS port registers.
- Read and response terms. The AXI read data, read response and write response registers keep
  their cells. The shared error decode stays, since it also zeroes the read data, and for word 8
  the read multiplexer would otherwise give a coefficient. In front of each read data pin an
  SLVT AO21 ORs in the counter bit when word 8 is read, the core runs and the AXI side is out
  of reset. Bit 8 also takes the revision bit on a ``STATUS`` read, which does not depend on
  the core reset. An AND in front of each response's bit 1 clears the error of word 8 while the
  core runs, so SLVERR under ``CORE_RESET`` stays. These terms sit beside their registers,
  because release 1.1's read data paths kept only 11 to 15 ps above the setup margin.
- Clock. The new registers get two leaf buffers of their own, twins of the FRAMING counter's
  leaf, on that leaf's parent net under the output gate. One leaf for all 33 gave a 78 ps slew at
  their clock pins. The PCS port registers' leaf keeps its load.
- Scan. The new flops go into the ``clk`` chain hop nearest to them, in the order of their
  clock arrival at FF in shift, as release 1.1's chains are built. Every new hop met the shift
  hold margin, so no lockup latch was added. The chains stay 16.
- Placement. Every start cell is locked. All fillers are taken out, the new cells are legalized
  into free sites, and release 1.1's fillers come back wherever no new cell covers them. Only the
  gaps left beside new cells get new fillers.
- Routing and repair. The edits are followed by an incremental global route, and the detailed
  route keeps every sound wire of release 1.1. The whole block is then extracted and timed.
  The routed repair works with every start cell dont_touch, so it buffers nets and sizes new
  cells only. A last scripted step moves the slowest data cells of each end that is still under
  the 10 ps setup margin at SS to their SLVT twin, which has the same footprint, one cell at a
  time, and takes an end's swaps back if hold at FF would fall.

The equivalence of the ECO netlist with the patched RTL proves the hand-made terms, and the
frozen check of the sign-off configuration (``signoff/openbill_icd_eco1.toml``) holds the ports,
pins, outline, placement and clock tree to release 1.1's. The ECO's figures and the runs behind
them are in the run record *ECO 1* and the release notes.
