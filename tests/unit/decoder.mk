# Decoder unit test at every lane count, compiled with Verilator and in the project simulator.
# The simulator's command line comes from the tools include as
# $(call SIMULATE,file list,top,arguments).

DECODER_BUILD := build/decoder
DECODER_FILES := tests/unit/decoder.f
DECODER_LANE_COUNTS := 8 4 2
DECODER_PASSES ?= 300
DECODER_SEED ?= 1
DECODER_SOURCES := $(shell cat $(DECODER_FILES))
DECODER_RTL := $(filter rtl/%,$(DECODER_SOURCES))

.PHONY: decoder-unit decoder-lint decoder-unit-verilator decoder-unit-simulator

decoder-unit: decoder-lint decoder-unit-verilator decoder-unit-simulator

# Unused bits are reported but do not fail the lint
decoder-lint:
	for lanes in $(DECODER_LANE_COUNTS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wwarn-UNUSEDSIGNAL -Wno-fatal -GBLOCKS_PER_CYCLE=$$lanes --top-module icd_decoder \
	    tb/macros/fakeregfile_32x46.sv tb/cells/ICGx2_ASAP7_75t_R.sv $(DECODER_RTL) 2>&1 | grep '^%Warning-UNUSEDSIGNAL'; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -GBLOCKS_PER_CYCLE=$$lanes --top-module icd_decoder \
	    tb/macros/fakeregfile_32x46.sv tb/cells/ICGx2_ASAP7_75t_R.sv $(DECODER_RTL) || exit 1; \
	done

decoder-unit-verilator: $(foreach lanes,$(DECODER_LANE_COUNTS),$(DECODER_BUILD)/verilator_$(lanes).log)

$(DECODER_BUILD)/verilator_%.log: $(DECODER_SOURCES) $(DECODER_FILES)
	mkdir -p $(DECODER_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module icd_decoder_tb \
	  -f $(DECODER_FILES) -Mdir $(DECODER_BUILD)/verilator_$* -GBLOCKS_PER_CYCLE=$* > $(DECODER_BUILD)/verilator_$*.build.log
	$(DECODER_BUILD)/verilator_$*/Vicd_decoder_tb +passes=$(DECODER_PASSES) +seed=$(DECODER_SEED) > $@.run
	grep -q '^BENCH PASS' $@.run
	mv $@.run $@

decoder-unit-simulator:
	$(if $(SIMULATE),,$(error SIMULATE is not defined; include the tools make include))
	mkdir -p $(DECODER_BUILD)
	for lanes in $(DECODER_LANE_COUNTS); do \
	  $(call SIMULATE,$(DECODER_FILES),icd_decoder_tb,-GBLOCKS_PER_CYCLE=$$lanes +passes=$(DECODER_PASSES) +seed=$(DECODER_SEED)) \
	    > $(DECODER_BUILD)/simulator_$$lanes.log 2>&1 || { tail -n 20 $(DECODER_BUILD)/simulator_$$lanes.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(DECODER_BUILD)/simulator_$$lanes.log || { tail -n 20 $(DECODER_BUILD)/simulator_$$lanes.log; exit 1; }; \
	done
