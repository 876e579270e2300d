openbill-icd unit interfaces
============================

The top level ``openbill_icd`` instantiates the units below, the channel LLR store and the FFE
history. ``icd_control`` holds the root-level clock gates, the gates of the control registers
and of those six store macros among them, and their enable registers. Every unit takes ``rst``,
the synchronized reset of its domain, active high and synchronous. ``cycle_count`` is a 12-bit free-running counter of
``clk`` cycles in ``icd_control`` that starts at zero after reset, and ``frame_phase`` is its low
three bits. Where a unit works on a block column, LLR or sample ``i`` of the column sits in bits
``W*i + W-1`` to ``W*i`` of the bus for items of ``W`` bits.

Time stamps
-----------

A pair's time is the value of ``cycle_count`` in the cycle in which the pair sits in its port
register. The arrival unit and the transmit capture both count this way, so the canceller
finds the transmit symbols of sample ``n`` of a codeword at time ``start_time + floor(n / 2)``,
lane ``n mod 2``, where ``start_time`` is the time of the codeword's first pair.

icd_detector
------------

Combinational. ``sample[7:0]`` gives ``llr_msb[5:0]`` and ``llr_lsb[5:0]`` as the plan defines.
The LLR of codeword bit ``2s`` is ``llr_msb`` of symbol ``s`` and that of bit ``2s + 1`` is
``llr_lsb``.

icd_decoder
-----------

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==========================================================
``clk``                in   1      decoder clock, gated at the root
``rst``                in   1      synchronous reset
``scan_en``            in   1      test enable of the decoder's own clock gates
``load_valid``         in   1      write ``load_llr`` into the register file as a block column
``load_column``        in   5      block column
``load_llr``           in   192    32 LLRs of 6 bits
``start``              in   1      one-cycle pulse once all 32 columns are loaded
``region``             in   1      check-node store region, the codeword's slot bit
``busy``               out  1      high from ``start`` to ``done``
``done``               out  1      one-cycle pulse at the end of the pass
``converged``          out  1      valid from ``done`` until the next ``start``
``iterations``         out  2      valid from ``done`` until the next ``start``
``extract_valid``      in   1      read a block column of the register file
``extract_column``     in   5      block column
``extract_app``        out  256    32 APP values of 8 bits, one cycle after ``extract_valid``
=====================  ===  =====  ==========================================================

``start`` may follow the last load in the next cycle, and ``done`` comes exactly
``28 n + 3`` cycles after ``start`` at C = 8, ``36 n + 7`` at C = 4 and ``52 n + 15`` at C = 2,
for ``n`` iterations. The last layer needs ``24 / C`` write cycles at one write per lane, which
is where the longer tails at C = 4 and 2 come from. ``busy`` is high from the cycle after
``start`` through the cycle of ``done``, and ``region`` is sampled with ``start``. ``done`` and
``converged`` come from the syndrome flags through a short OR tree, so the control unit registers
them at its input.

A load may write column ``b`` in any cycle after the extraction has asked for column ``b``, so a
load can run one cycle behind an extraction. No load may come while ``busy`` is high, and
``start`` comes no sooner than two cycles after ``done``.

icd_mapper
----------

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==========================================================
``clk``, ``rst``       in   1
``app_valid``          in   1      a block column of pass-one APP values
``app_column``         in   5      its block column
``app``                in   256    32 APP values
``soft_slot``          in   1      soft-symbol store slot of the codeword
``soft_read_enable``   in   1      canceller read
``soft_read_address``  in   6      ``{slot, column}``
``soft_read_data``     out  80     16 soft symbols of 5 bits, one cycle after the read
=====================  ===  =====  ==========================================================

The mapper holds the two soft-symbol macros and writes a block column at most three cycles after
``app_valid``.

icd_canceller and icd_tx_capture
--------------------------------

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==========================================================
``clk``, ``rst``       in   1      canceller clock, gated at the root
``cycle_count``        in   12
``commit_request``     in   1      from the ``axi_clk`` domain, high while a commit is pending
``shadow_bank``        in   880    coefficient ``i`` in bits ``10i+9`` to ``10i``
``commit_ack``         out  1      high from the copy until ``commit_request`` falls
``bank_parity``        out  1      commit count parity of the working bank
``start``              in   1      one-cycle pulse: cancel a codeword
``ffe_slot``           in   2      its FFE history slot
``soft_slot``          in   1      its soft-symbol slot
``previous_valid``     in   1      the previous codeword's soft symbols apply
``start_time``         in   12     time of the codeword's first pair
``run_parity``         out  1      parity of the bank that the finishing run used, with ``done``
``busy``               out  1      high from the cycle after ``start`` to ``done``
``columns_written``    out  6      block columns of the oldest unfinished run written back
``done``               out  1      one-cycle pulse after the last write-back
``soft_read_*``        out         to the mapper
``ffe_read_address``   out  7      read in phase 0
``ffe_read_data``      in   128    16 samples of the phase-0 read, in phase 1
``ffe_write_enable``   out  1      write in phase 0
``ffe_write_address``  out  7      ``{slot, column}``
``ffe_write_data``     out  128    16 cleaned samples
=====================  ===  =====  ==========================================================

The previous codeword's soft symbols sit in the other soft slot, and the canceller reads its
columns 30 and 31 in the first frame of a run. Soft-symbol column ``b`` must be written before
phase 2 of the frame in which FFE column ``b`` is read. The canceller copies the working bank from
``shadow_bank`` in a cycle in which ``commit_request`` is high, ``commit_ack`` is low, and its tap
stage is empty or holds the last pair of a run, so every run uses exactly one bank. ``start`` is
queued one deep: a new one may come while ``busy`` is low, or once ``columns_written`` of the run
in flight is above zero. The control unit keeps the canceller's root gate open while
``commit_request`` or ``commit_ack`` is high. The FFE history's clock gates open from ``start``
and ``busy``, so every read and write-back of a run must fall between them and ``done``.

The transmit capture runs on the ungated clock, takes the ``tx_`` ports, holds the transmit
history macro and serves the canceller through an echo window of 33 pairs (198 bits, each
symbol as positive, outer and inner flags). It writes in phase 0 of every four cycles. A seek
reader, reading in phase 3, moves to the requested start time and holds that window with three
words queued behind it. The control unit hints the next start time with ``prefetch_request`` and
``prefetch_time`` at least 40 cycles ahead, and a run launches in phase 7 once the seek reader is
in place at its start time. The run reader takes the seek reader's window and queue over as soon
as the previous run has taken its last tap, and streams them, reading in phase 2, so the seek
reader is free for the next start time during a run. A window that sat idle for 2,048 cycles is
taken as stale and sought anew, which keeps the 12-bit time from aliasing.

icd_redetect
------------

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==========================================================
``clk``, ``rst``       in   1      pass-two load clock, gated at the root
``sample_valid``       in   1      a cleaned block column from the FFE history
``sample_column``      in   5      its block column
``samples``            in   128    16 samples
``load_valid``         out  1      to the decoder's load port, one cycle later
``load_column``        out  5
``load_llr``           out  192
=====================  ===  =====  ==========================================================
