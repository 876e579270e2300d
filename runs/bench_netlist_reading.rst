Bench on the RTL as netlists read it
====================================

The mutant check first runs the bench on the RTL as the sign-off's front end reads and writes it
back as one flat netlist. There ``+test=workload`` failed: every codeword that needed pass two
came out as words like ``aaaaaaa0``, which is what the re-detectors give for cleaned samples of
zero. On the RTL itself, in both simulators, the same run passed.

Two clocked slice writes at a variable offset were the cause, in the canceller's cleaned block
column (``cleaned[16*final_pair +: 16]``) and in the transmit packer
(``pack_symbols[4*phase +: 4]``). The front end read them correctly, but wrote them back as a
select with a negative base, which the simulator reads as starting at bit 0. Pairs 1 to 7 of
every cleaned column were lost, and the echo window was corrupted. A loop over the fixed slices,
each enabled by an index compare, gives the same flops and enables and reads the same in every
tool (commit 964682f). The synthesized netlist has cells only, and a side-by-side run of the
canceller's unit bench on the RTL and on its gate netlist showed no mismatch in 1,280 columns.

After the fix the bench passed on the RTL and on the flat reading, and the mutant check caught
27 of 30 mutants over all modules and 15 of 20 in control logic (commit 31dc91f). Each survivor was
then worked through by hand, with the mutation applied to a copy of its file and every run of the
bench repeated on it (commit f24ea11 holds the new tests):

===  ============================================  ====================================================
No.  Survivor                                      Outcome
===  ============================================  ====================================================
4    ``icd_decoder_store.sv``:                     cannot change an output at C = 2: with one
     ``pending_layer[0]`` stuck at 0               iteration a pass, the message store is never read
22   ``icd_detector.sv``: saturation of            can change a decision only where the message sums
     ``llr_msb`` at -31 stuck off, re-detect       meet zero exactly; about 100 non-converging pass-two
     lane 13                                       codewords showed no difference, still open
24   ``icd_rf_32x46.sv``: bit 25 of a check-node   cannot change an output at C = 2, as for 4
     message inverted at macro 1
91   ``icd_arrival.sv``: the ``DISCARD`` state's   caught by ``+test=framing`` (disabled marker with
     case match stuck at 0                         extra pairs, then a late-pair codeword)
100  ``icd_canceller.sv``: ``start`` stuck at 1    cannot change an output: ``pending_time`` is read
     for ``pending_time``                          only while ``pending`` is set, when it is the same
102  ``icd_tx_capture.sv``: ``!echo_hold`` stuck   no difference under traffic that the block accepts;
     at 1 in the seek                              reachable only after about 2,000 idle cycles at a
                                                   repeated 12-bit time, still open
106  ``icd_layer_scheduler.sv``:                   cannot change an output at C = 2: the forced reads
     ``store_read_valid`` condition stuck at 1     load staging flops that the check node ignores
111  ``icd_control.sv``: ``entry_soft_ready``      caught by ``+test=latency`` (a lone codeword leaves
     condition stuck at 1                          8 cycles early at 5 of 8 frame phases)
===  ============================================  ====================================================
