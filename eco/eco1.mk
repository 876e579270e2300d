# ECO 1: the RESCUED counter and STATUS.REVISION on release 1.1's routed database
# rtl/ and tb/ stay as release 1.1's. The patches here are applied to copies under ECO1,
# and the patched RTL is synthesized by the block's own synthesis script.

ECO1 ?= build/eco1
ECO1_RTL_LIST := $(ECO1)/rtl/files.f
ECO1_TB_LIST := $(ECO1)/tb/files.f
ECO1_NETLIST := $(ECO1)/flow/synth/$(TOP).v
TB_FILES := $(shell sed -e 's|//.*||' -e 's|\#.*||' tb/files.f 2>/dev/null)

.PHONY: eco1_sources eco1_synth eco1_bench

eco1_sources: $(ECO1_RTL_LIST) $(ECO1_TB_LIST)

# $(call eco1_copy,FOLDER,PATCH): FOLDER copied under ECO1, the patch applied, its file list moved along
define eco1_copy
	rm -rf $(ECO1)/$(1)
	@mkdir -p $(ECO1)
	cp -r $(1) $(ECO1)/$(1)
	patch -s -d $(ECO1) -p1 < $(2)
	sed 's|^$(1)/|$(ECO1)/$(1)/|' $(1)/files.f > $(ECO1)/$(1)/files.f
endef

$(ECO1_RTL_LIST): eco/rtl.patch $(RTL_FILE_LIST) $(RTL_FILES)
	$(call eco1_copy,rtl,eco/rtl.patch)

$(ECO1_TB_LIST): eco/tb.patch tb/files.f $(TB_FILES)
	$(call eco1_copy,tb,eco/tb.patch)

# The patched RTL through the block's synthesis, in a build folder of its own
eco1_synth: $(ECO1_RTL_LIST)
	$(MAKE) synth BUILD=$(ECO1)/flow RTL_FILE_LIST=$(ECO1_RTL_LIST)

# The patched bench on the patched RTL, in the bench's simulator runs
eco1_bench: $(ECO1_RTL_LIST) $(ECO1_TB_LIST)
	BENCH_RTL_LIST=$(ECO1_RTL_LIST) BENCH_TB_LIST=$(ECO1_TB_LIST) BENCH_OUT=$(ECO1)/tb_run tools/run_bench.sh verilator
