openbill-icd interface
======================

The block has two clocks, ``clk`` at 1.35 GHz for the datapath and ``axi_clk`` at 675 MHz for the
AXI4-Lite slave, with rising edges aligned. All streams are valid-only, so the block never
pushes back on the front end, the transmitter or the PCS.

Ports
-----

======================  ===  =====  =========  ================================================
Port                    Dir  Width  Clock      Function
======================  ===  =====  =========  ================================================
``clk``                 in   1                 datapath clock
``rst_n``               in   1      async      datapath reset, active low
``axi_clk``             in   1                 AXI clock, ``clk`` divided by two
``axi_rst_n``           in   1      async      AXI reset, active low
``fe_valid``            in   1      clk        a sample pair on ``fe_eq`` and ``fe_ffe``
``fe_cw_start``         in   1      clk        first pair of a codeword (with ``fe_valid``)
``fe_eq``               in   16     clk        equalized samples, sample 0 in bits 7:0
``fe_ffe``              in   16     clk        FFE-only samples, sample 0 in bits 7:0
``tx_valid``            in   1      clk        two transmit symbols on ``tx_symbol``
``tx_symbol``           in   4      clk        Gray-coded, symbol 0 (the earlier) in bits 1:0
``pcs_valid``           out  1      clk        a decoded word on ``pcs_data``
``pcs_data``            out  32     clk        decoded word, zero when ``pcs_valid`` is low
``pcs_first``           out  1      clk        word 0 of a codeword
``pcs_last``            out  1      clk        word 27 of a codeword
``pcs_status``          out  8      clk        codeword status in the ``pcs_last`` cycle, else 0
``s_axi_*``             --   --     axi_clk    AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``             in   1      both       scan shift enable, opens the unit and
                                               coefficient clock gates
``test_mode``           in   1      both       bypasses the reset synchronizers, opens the
                                               control, holding and store clock gates
``scan_in``             in   16     both       scan chain inputs
``scan_out``            out  16     both       scan chain outputs, low in functional mode
======================  ===  =====  =========  ================================================

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and
``s_axi_rresp[1:0]``. Every input of the front-end, transmit and AXI ports is registered at the
boundary, ``s_axi_bready`` and ``s_axi_rready`` through one gate, and every output of the PCS and
AXI ports comes straight from a register. ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` are
zero while their valid is low. ``scan_en``, ``test_mode`` and ``scan_in`` must be low in functional
operation.

Front end and framing
---------------------

A codeword is 256 pairs with ``fe_valid`` high. Its first pair has ``fe_cw_start`` high, and
``fe_cw_start`` is ignored while ``fe_valid`` is low. The codeword ends with its 256th pair.
Pairs may follow back to back, and the next codeword's marker may come in the cycle after the
last pair. The block takes at most one codeword every 256 cycles on average, which is the rate
of the front end.

================  ==============================================================================
Event             Outcome
================  ==============================================================================
Gap               ``fe_valid`` is low in a cycle after a codeword's marker and before its 256th
                  pair. Pairs keep counting on valid cycles only. The codeword is decoded in pass
                  one, gets no pass two, and is sent with status bit 4.
Early marker      A marker comes before the current codeword's 256th pair. The short codeword
                  is dropped and never sent. The new codeword takes its slots, is decoded like
                  any other (pass two included) and is sent with status bit 5.
Late marker       A valid pair without a marker follows a codeword's 256th pair, or comes before
                  the first marker after reset. Such pairs are dropped up to the next marker, and
                  that codeword is sent with status bit 6.
Disabled          A marker that arrives while ``CTRL.ENABLE`` is low starts no codeword, and its
                  256 pairs are dropped without a status. Valid pairs after those, up to the next
                  marker, are late pairs for that codeword (status bit 6). Late pairs before a
                  disabled marker also set status bit 6 of the next codeword that starts. A
                  codeword already started completes, unless the disabled marker comes before its
                  256th pair. It is then dropped as at an early marker, and status bit 5 goes to
                  the next codeword that starts. A marker among a disabled marker's 256 pairs ends
                  them and sets no status bit.
================  ==============================================================================

A marker is judged against ``CTRL.ENABLE`` as it stands after the second ``clk`` edge that follows
the edge at which the marker's pair is sampled at the pins. The transmit port is sampled in every
cycle. A pair of transmit symbols belongs to the same symbol time as the front-end pair in the same
cycle, and symbols sent while ``tx_valid`` is low count as zero in the echo taps.

PCS stream
----------

Each codeword is sent as 28 words in 28 consecutive cycles, word 0 with ``pcs_first`` and word
27 with ``pcs_last`` and ``pcs_status``. Codewords are sent in the order of their markers. While
``pcs_valid`` is low, ``pcs_data``, ``pcs_first``, ``pcs_last`` and ``pcs_status`` are zero.

===  =======================================================================================
Bit  ``pcs_status``
===  =======================================================================================
0    converged: the syndrome of the sent decisions is zero
1    pass two ran, and the decisions are those of pass two
3:2  iterations of the last pass, 1 to the iteration limit
4    framing gap inside this codeword (no pass two)
5    an early marker dropped the codeword before this one
6    pairs were dropped before this codeword's marker
7    parity of the working coefficient bank's commit count used by pass two, 0 without pass two
===  =======================================================================================

The latency from a codeword's last pair to its ``pcs_last`` word is at most 580 cycles for a
codeword alone in the block, and one codeword every 256 cycles is sustained with every codeword
needing pass two. At any rate up to one codeword every 256 cycles, every codeword's latency is at
most 836 cycles (580 plus one codeword period).

Registers
---------

The register file is 32 bits wide and word-addressed (``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` are ignored). ``wstrb`` selects the bytes that a write changes. Reserved
bits read as zero and ignore writes. An address not in the table answers SLVERR, reads give
zero and writes have no effect.

======  =============  ======  ========  ==================================================
Offset  Name           Access  Domain    Fields
======  =============  ======  ========  ==================================================
0x000   ``ID``         RO      axi_clk   31:16 ``0x1CD0``, 15:8 ``BLOCKS_PER_CYCLE``, 7:0
                                         iteration limit
0x004   ``CTRL``       RW      clk       0 ``ENABLE`` (reset 1), 1 ``PASS2_EN`` (reset 1)
0x008   ``STATUS``     RO      axi_clk   0 ``COMMIT_PENDING``, 1 ``CORE_RESET`` (synchronized
                                         ``rst_n`` asserted), 2 ``BANK_PARITY`` (working bank
                                         commit count parity), 11:8 ``REVISION`` (layout
                                         revision, from release 1.3)
0x00C   ``COMMIT``     WO      axi_clk   0 ``REQUEST``: writing 1 requests a commit, reads
                                         give 0
0x010   ``CODEWORDS``  RO      clk       codewords sent to the PCS
0x014   ``PASS_TWO``   RO      clk       codewords sent with status bit 1
0x018   ``FAILED``     RO      clk       codewords sent with status bit 0 low
0x01C   ``FRAMING``    RO      clk       codewords sent with any of status bits 4 to 6
0x020   ``RESCUED``    RO      clk       codewords sent with status bits 0 and 1 both set
                                         (from release 1.3)
0x100   ``COEF0`` to   RW      axi_clk   shadow coefficients ``3w``, ``3w+1`` and ``3w+2`` of
to      ``COEF29``                       word ``w`` in bits 9:0, 19:10 and 29:20
0x174
======  =============  ======  ========  ==================================================

Coefficient index ``i`` is the post-cursor tap ``c(i + 1)`` for ``i`` from 0 to 23 and the echo
tap ``e(i - 24)`` for ``i`` from 24 to 87. ``COEF29`` holds only index 87, in bits 9:0. The
counters are 32 bits, wrap, and clear with ``rst_n``. The shadow bank clears with
``axi_rst_n`` and the working bank with ``rst_n``, both to zero.

``RESCUED`` and ``STATUS.REVISION`` are present from release 1.3. ``RESCUED`` counts the
codewords that pass two decoded after pass one had failed, so software can judge per link how
many codewords the canceller saves. It is a counter like the other four and keeps their access
rules. ``REVISION`` reads 1 in releases 1.3 and 1.4 and 0 in releases 1.0 and 1.1, where bits
11:8 are reserved, so software can tell the later layouts from the earlier ones. It is a constant
and reads 1 under ``CORE_RESET`` too. Offsets 0x024 to 0x0FC stay unmapped.

Access rules
~~~~~~~~~~~~

The slave handles one write and one read at a time, on independent channels. It accepts a write
when both ``awvalid`` and ``wvalid`` are high, by raising ``awready`` and ``wready`` together for
one cycle, and the write takes effect at the edge that ends that cycle, which we call the handshake
edge. The slave carries a write out only if both valids are still high at the edge that raises
ready. A master drops them before the handshake only in reset, and such a write is dropped with
no response. ``bvalid`` follows in the next cycle. It accepts a read by raising ``arready`` for one cycle,
captures the data at its handshake edge, and raises ``rvalid`` in the next cycle. The slave
registers its inputs, so on a free channel ready rises at the second edge after valid rises (for a
write, the later of ``awvalid`` and ``wvalid``). A request whose valid is already high when the
previous response is taken gets ready at the first edge after that response's handshake edge. No
new request is accepted on a channel until its response has been taken, and reads are never
stalled.

==========================================  ===========================================
Case                                        Outcome
==========================================  ===========================================
Read and write of one register accepted     the read returns the value before the write
at the same edge
Write to ``COEFn`` or ``COMMIT`` while      the write is stalled (``awready`` and
``COMMIT_PENDING``                          ``wready`` low), and ready rises at the first
                                            edge after ``COMMIT_PENDING`` clears. Other
                                            writes and all reads go on.
Commit request, canceller idle              the copy takes place within 4 ``axi_clk``
                                            cycles
Commit request, canceller running           the copy takes place before the canceller's
                                            next codeword, and that codeword uses the new
                                            bank
Access to ``CTRL`` or a counter with        SLVERR, no effect, reads give zero
``CORE_RESET`` set at the handshake edge
Write to ``COMMIT`` with ``CORE_RESET``     OKAY, and no commit is requested
set at the handshake edge
Write to ``ID``, ``STATUS`` or a counter    OKAY, no effect (SLVERR for a counter under
                                            ``CORE_RESET``)
``CTRL`` write followed by a read           the read returns the written value
Counter read while the counter changes      the value before or after the change, never a
                                            mix
==========================================  ===========================================

``COMMIT_PENDING`` clears one ``axi_clk`` edge after the copy, so for that one edge STATUS can
show the commit pending with the new ``BANK_PARITY``. A ``CTRL`` write takes effect in the
datapath at the first ``clk`` edge after its handshake edge. A codeword takes ``CTRL.PASS2_EN`` as
it is when its pass one ends, at one ``clk`` edge between its last pair and its first output word,
and codewords take it in the order of their markers. A counter includes a codeword from the second
``clk`` edge after the edge that raises the codeword's ``pcs_last``.

No memory of the block can be reached from the ports. The coefficient banks are registers, and
the sharing of the internal stores is specified in *openbill-icd design plan*, section Memories.
No register-file store is ever read and written at one address in the same cycle, because the
macros do not define the word read then, and the testbench's memory models stop any run that
does. The transmit history has a single port, so the case cannot arise there.

Resets
------

Each reset is asynchronous at the pin and synchronized in its own domain by two flops, which
both assert and release it on that domain's clock. Let edge ``E0`` be the first rising edge of
the domain's clock at which its reset pin is sampled high.

==============  ===================================================================================
Reset           Effect
==============  ===================================================================================
``rst_n``       Minimum 8 ``clk`` cycles low. From the third ``clk`` edge after the pin falls (the
                fourth when the fall comes too close to the first edge to be sampled there),
                every control flop of the ``clk`` domain is reset and every root-level ``clk``
                clock gate is open. Codewords in flight are discarded without output, the
                ``pcs_*`` outputs are zero, ``CTRL`` returns to 0x3, and the working bank,
                ``BANK_PARITY`` and the counters return to zero. Datapath registers that a pass
                writes before it reads are not reset. A pending commit is cancelled. The AXI
                slave keeps running. From the edge at which the ``clk`` domain is reset,
                ``STATUS.CORE_RESET`` is set and accesses to ``clk``-domain registers answer
                SLVERR. Accesses to them whose handshake edge comes after ``clk`` edge
                ``E0 + 1`` complete normally. Front-end and transmit pairs are taken from edge
                ``E0 + 2`` on. Pairs sampled before edge ``E0 + 2`` are ignored and set no
                status bit.
``axi_rst_n``   Minimum 4 ``axi_clk`` cycles low. From the third ``axi_clk`` edge after the pin
                falls (or the fourth, as above), every ``axi_clk`` flop is reset. Outstanding
                transfers are dropped, the AXI outputs are zero, the shadow bank is zero and a
                pending commit not yet copied is cancelled. A write whose ``awready`` and
                ``wready`` are already high when the pin falls may still take effect, with its
                own address and data. A write whose ready rises after the fall is dropped. The
                datapath runs on with its ``CTRL`` and working bank. The AXI inputs are sampled
                again from edge ``E0 + 2``, so a request whose valid is high there completes its
                handshake at edge ``E0 + 4``.
Both            Both effects, in either order of assertion and of release. Traffic and accesses
                may start as each domain allows.
==============  ===================================================================================

The minimum lengths cover the synchronizer, the gate-enable registers and one edge at every
gated flop, and let the ``axi_clk`` domain see the synchronized ``rst_n``. The ``axi_clk``
domain sees a ``clk`` reset through ``STATUS.CORE_RESET``. The AXI master must be reset with
``axi_rst_n``, as AXI requires, since a transfer in flight is dropped.

In ``test_mode`` the synchronizers are bypassed and the reset pins act directly as synchronous
resets.
