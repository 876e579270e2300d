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
27 of 30 mutants over all modules and 15 of 20 in control logic (commit 31dc91f). The survivors:

===  ==============================================================================
No.  Survivor
===  ==============================================================================
4    ``icd_decoder_store.sv``: ``pending_layer[0]`` stuck at 0
22   ``icd_detector.sv``: saturation of ``llr_msb`` at -31 stuck off, re-detect lane 13
24   ``icd_rf_32x46.sv``: bit 25 of a check-node message inverted at macro 1
91   ``icd_arrival.sv``: the ``DISCARD`` state's case match stuck at 0
100  ``icd_canceller.sv``: ``start`` stuck at 1 for ``pending_time``
102  ``icd_tx_capture.sv``: ``!echo_hold`` stuck at 1 in the seek
106  ``icd_layer_scheduler.sv``: ``store_read_valid`` condition stuck at 1
111  ``icd_control.sv``: ``entry_soft_ready`` condition stuck at 1
===  ==============================================================================
