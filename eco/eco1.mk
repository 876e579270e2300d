# ECO 1: the RESCUED counter and STATUS.REVISION on release 1.1's routed database
# rtl/ and tb/ stay as release 1.1's. The patches here are applied to copies under ECO1,
# and the patched RTL is synthesized by the block's own synthesis script.

ECO1 ?= build/eco1
ECO1_RTL_LIST := $(ECO1)/rtl/files.f
ECO1_TB_LIST := $(ECO1)/tb/files.f
ECO1_NETLIST := $(ECO1)/flow/synth/$(TOP).v
TB_FILES := $(shell sed -e 's|//.*||' -e 's|\#.*||' tb/files.f 2>/dev/null)

.PHONY: eco1_sources eco1_synth eco1_bench eco1_bench_bad

eco1_sources: $(ECO1_RTL_LIST) $(ECO1_TB_LIST)

# $(call eco1_copy,FOLDER,PATCH): FOLDER copied under ECO1, the patch applied, its file list moved along
define eco1_copy
	rm -rf $(ECO1)/$(1)
	@mkdir -p $(ECO1)
	cp -r $(1) $(ECO1)/$(1)
	patch -s -d $(ECO1) -p1 < $(2)
	sed 's|^$(1)/|$(ECO1)/$(1)/|' $(1)/files.f > $(ECO1)/$(1)/files.f
endef

# The copy follows release 1.1's own sources, whatever RTL list a sub-make is given
ECO1_BASE_RTL := $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f 2>/dev/null)
$(ECO1_RTL_LIST): eco/rtl.patch rtl/files.f $(ECO1_BASE_RTL)
	$(call eco1_copy,rtl,eco/rtl.patch)

$(ECO1_TB_LIST): eco/tb.patch tb/files.f $(TB_FILES)
	$(call eco1_copy,tb,eco/tb.patch)

# The patched RTL through the block's synthesis, in a build folder of its own
eco1_synth: $(ECO1_NETLIST)

# The patched bench on the patched RTL, in the bench's simulator runs
eco1_bench: $(ECO1_RTL_LIST) $(ECO1_TB_LIST)
	BENCH_RTL_LIST=$(ECO1_RTL_LIST) BENCH_TB_LIST=$(ECO1_TB_LIST) BENCH_OUT=$(ECO1)/tb_run tools/run_bench.sh verilator

# Layout stages of the ECO, each from the database of the one before
# The start is release 1.1's finished database, built by the block's flow. Its folder is
# fixed here, since the finish rules run again with BUILD set to the ECO's folder.
ECO1_FLOW := $(ECO1)/flow
ECO1_LOGS := $(ECO1_FLOW)/logs
ECO1_REPORTS := $(ECO1_FLOW)/reports
ECO1_START_BUILD := build/flow
ECO1_START_DB := $(ECO1_START_BUILD)/final.odb
ECO1_COMMON := flow/eco1/common.tcl tools/eco_hooks.tcl flow/corners.tcl flow/summary.tcl $(LAYOUT_COMMON) tools/tools.mk $(SDC_FUNC) $(SDC_SHIFT)
ECO1_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeregfile_64x64.lef fakeregfile_128x64.lef fakeram7_256x32.lef)
ECO1_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ SIMPLE AO OA INVBUF,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
# The signals' expressions hold no spaces, since make splits the list at them

# The hand-made terms read these values, each from the nearest start net that carries it
ECO1_SIGNALS := \
  "core_run=mux(P('test_mode'),P('rst_n'),Q('u_control.u_core_reset_sync.stage_two\$$_DFF_P_'))" \
  "axi_run=mux(P('test_mode'),P('axi_rst_n'),Q('u_control.u_axi_reset_sync.stage_two\$$_DFF_P_'))" \
  "arready=Q('u_axi_regs.s_axi_arready\$$_DFF_P_')" \
  "awready=Q('u_axi_regs.s_axi_awready\$$_DFF_P_')" \
  "ar_word_1=Q('u_axi_regs.ar_word[1]\$$_DFF_P_')" \
  "ar_word_3=Q('u_axi_regs.ar_word[3]\$$_DFF_P_')" \
  "aw_word_3=Q('u_axi_regs.aw_word[3]\$$_DFF_P_')"

$(ECO1_FLOW)/eco1_cones.tcl: $(ECO1_NETLIST) $(ECO1_START_BUILD)/final.v flow/eco1/cones.py flow/eco1/netlist.py
	@mkdir -p $(ECO1_LOGS)
	$(PYTHON_EXE) flow/eco1/cones.py --new $(ECO1_NETLIST) --start $(ECO1_START_BUILD)/final.v --tcl $@ \
	  --lef $(ECO1_LEFS) --lib $(ECO1_LIBS) $(foreach signal,$(ECO1_SIGNALS),--signal $(signal)) \
	  > $(ECO1_LOGS)/eco1_cones.log 2>&1 || { cat $(ECO1_LOGS)/eco1_cones.log; exit 1; }
	@cat $(ECO1_LOGS)/eco1_cones.log

# The synthesis rule decides by its content sum whether to run, so it is always asked
$(ECO1_NETLIST): $(ECO1_RTL_LIST) FORCE
	$(MAKE) synth BUILD=$(ECO1_FLOW) RTL_FILE_LIST=$(ECO1_RTL_LIST)

# $(call eco1_stage,STAGE,SCRIPT,INPUTS)
define eco1_stage
$(ECO1_FLOW)/sums/$(1).sum: $(2) $(ECO1_COMMON) $(3) FORCE
	$$(call content_sum,$(LAYOUT_VERSION) threads $(LAYOUT_THREADS))

$(ECO1_FLOW)/$(1).odb: $(ECO1_FLOW)/sums/$(1).sum
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	export BUILD_DIR=$(abspath $(ECO1_FLOW)) REPORT_DIR=$(abspath $(ECO1_REPORTS)) ECO_START_DB=$(abspath $(ECO1_START_DB)) \
	  ECO_START_CHAINS=$(abspath $(ECO1_START_BUILD)/scan_chains.txt) ECO_CONES=$(abspath $(ECO1_FLOW)/eco1_cones.tcl) \
	  ECO_HOOKS=$(abspath tools/eco_hooks.tcl); \
	  $$(call layout,$(2),$(ECO1_LOGS)/$(1).log)
endef

$(eval $(call eco1_stage,15_eco1_place,flow/eco1/place.tcl,$(ECO1_START_DB) $(ECO1_START_BUILD)/scan_chains.txt $(ECO1_FLOW)/eco1_cones.tcl))

.PHONY: eco1_place
eco1_place: $(ECO1_FLOW)/15_eco1_place.odb
$(eval $(call eco1_stage,16_eco1_route,flow/eco1/route.tcl,$(ECO1_FLOW)/15_eco1_place.odb))

.PHONY: eco1_route
eco1_route: $(ECO1_FLOW)/16_eco1_route.odb
$(eval $(call eco1_stage,17_eco1_fill,flow/eco1/fill.tcl,$(ECO1_FLOW)/16_eco1_route.odb))

# Finished ECO layout and its hand-off views, by the block's own finish rules
.PHONY: eco1 eco1_final
eco1: eco1_final
eco1_final: $(ECO1_FLOW)/17_eco1_fill.odb
	$(MAKE) final BUILD=$(ECO1_FLOW) FINISH_DB=$(ECO1_FLOW)/17_eco1_fill.odb

# The patched bench must fail on a copy of the patched RTL whose RESCUED read answers OKAY under
# CORE_RESET, in the four-state runs, by its own message
ECO1_BAD := $(ECO1)/bad

eco1_bench_bad: $(ECO1_RTL_LIST) $(ECO1_TB_LIST)
	rm -rf $(ECO1_BAD)
	@mkdir -p $(ECO1_BAD)
	cp -r $(ECO1)/rtl $(ECO1_BAD)/rtl
	sed -i '/assign read_error/,+1 s/ar_word <= RESCUED_WORD)));/ar_word < RESCUED_WORD)));/' $(ECO1_BAD)/rtl/icd_axi_regs.sv
	@if cmp -s $(ECO1)/rtl/icd_axi_regs.sv $(ECO1_BAD)/rtl/icd_axi_regs.sv; then \
	  echo "the counter term of the read error decode was not found"; exit 1; \
	fi
	sed 's|^$(ECO1)/rtl/|$(ECO1_BAD)/rtl/|' $(ECO1_RTL_LIST) > $(ECO1_BAD)/rtl/files.f
	@if BENCH_RTL_LIST=$(ECO1_BAD)/rtl/files.f BENCH_TB_LIST=$(ECO1_TB_LIST) BENCH_OUT=$(ECO1_BAD)/bench \
	  tools/run_bench.sh xcheck > $(ECO1_BAD)/bench.out 2>&1; then \
	  cat $(ECO1_BAD)/bench.out; echo "the patched bench passed RESCUED read under CORE_RESET"; exit 1; \
	elif grep -h 'BENCH FAIL: access to 020 while CORE_RESET answered 0' $(ECO1_BAD)/bench/*.log; then \
	  echo "the patched bench failed on the bad case, as it must"; \
	else \
	  cat $(ECO1_BAD)/bench.out; echo "the patched bench failed on the bad case for another reason"; exit 1; \
	fi

# Picture of the ECO layout with the cells that it added marked
$(ECO1_FLOW)/final_marked.png: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/eco1_new_cells.txt $(PICTURE_SCRIPTS)
	export PICTURE_MARKS=$(abspath $(ECO1_FLOW)/eco1_new_cells.txt); \
	  $(call picture,$(ECO1_FLOW)/final.def,$@,$(ECO1_LOGS)/final_marked_picture.log)

.PHONY: eco1_picture
eco1_picture: $(ECO1_FLOW)/final_marked.png
	convert $< -resize 560x -colors 64 -strip doc/layout_eco1.png

# Own checks of the ECO
# Each own check of the block runs on the ECO's build, with the stages, patched sources and
# output folders named here. The start of the release and scan comparisons is release 1.1's
# layout. The ECO's routed stage has its detailed wires, so it also gives the feed points.
ECO1_PLACED_STAGE ?= 15_eco1_place
ECO1_ROUTED_STAGE ?= 16_eco1_route
ECO1_FINISH_DB ?= $(ECO1_FLOW)/17_eco1_fill.odb
ECO1_RESETS_BENCH := $(ECO1)/tests/unit/openbill_icd_resets_tb.sv
ECO1_CHECK_VARS := BUILD=$(ECO1_FLOW) FINISH_DB=$(ECO1_FINISH_DB) RTL_FILE_LIST=$(ECO1_RTL_LIST) \
  BENCH_TB_LIST=$(ECO1_TB_LIST) PLACED_STAGE=$(ECO1_PLACED_STAGE) ROUTED_STAGE=$(ECO1_ROUTED_STAGE) \
  WIRED_STAGE=$(ECO1_ROUTED_STAGE) HANDOFF=$(ECO1)/handoff EQUIV=$(ECO1)/equiv POWER_SIM=$(ECO1)/power_sim \
  POWER_RTL_DIR=$(ECO1)/rtl POWER_TB_DIR=$(ECO1)/tb SCAN_SIM=$(ECO1)/scan_sim \
  SCAN_START_CHAINS=$(ECO1_START_BUILD)/scan_chains.txt RESETS_SIM=$(ECO1)/resets_netlist RESETS_BENCH=$(ECO1_RESETS_BENCH) \
  XSTATE_OUT=$(ECO1)/xstate XSTATE_CASES=$(ECO1)/cases/xstate COLLISION_CASES=$(ECO1)/cases/regfile_collision \
  RELEASE_START=$(ECO1_START_BUILD)/final.def
ECO1_CHECKS := handoff check_clocks check_slvt check_power check_release check_scan check_resets_netlist \
  check_xstate check_memory_models check_equivalence check_floorplan check_feed_points
ECO1_BAD_CASES := check_clocks_bad check_slvt_bad check_power_bad check_release_bad check_scan_bad \
  check_resets_netlist_bad check_xstate_bad check_memory_models_bad check_equivalence_bad check_floorplan_bad \
  check_feed_points_bad check_handoff_sdc_bad eco1_read_term_case eco1_chains_case

.PHONY: eco1_checks eco1_checks_bad eco1_equivalence eco1_equivalence_bad eco1_read_term_case eco1_chains_case \
  eco1_flow_results eco1_release_bad eco1_signoff eco1_signoff_run

# The reset bench reads STATUS with the revision that the ECO sets
$(ECO1_RESETS_BENCH): eco/resets_tb.patch tests/unit/openbill_icd_resets_tb.sv
	rm -rf $(ECO1)/tests
	@mkdir -p $(dir $@)
	cp tests/unit/openbill_icd_resets_tb.sv $@
	patch -s -d $(ECO1) -p1 < eco/resets_tb.patch

# Each check runs whatever the others gave, and the failures are listed at the end
eco1_checks: $(ECO1_RTL_LIST) $(ECO1_TB_LIST) $(ECO1_RESETS_BENCH)
	@failed=""; \
	for check in $(ECO1_CHECKS); do \
	  echo "== eco1 $$check"; \
	  $(MAKE) $$check $(ECO1_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1_checks failed:$$failed"; exit 1; fi; \
	echo "eco1_checks passed"

eco1_checks_bad: $(ECO1_RTL_LIST) $(ECO1_TB_LIST) $(ECO1_RESETS_BENCH)
	@failed=""; \
	for case in $(ECO1_BAD_CASES); do \
	  echo "== eco1 $$case"; \
	  $(MAKE) $$case $(ECO1_CHECK_VARS) || failed="$$failed $$case"; \
	done; \
	echo "== eco1 eco1_release_bad"; \
	$(MAKE) eco1_release_bad || failed="$$failed eco1_release_bad"; \
	if [ -n "$$failed" ]; then echo "eco1_checks_bad failed:$$failed"; exit 1; fi; \
	echo "eco1_checks_bad passed"

# Equivalence of the ECO's routed netlist with the patched RTL, as CI runs it
eco1_equivalence: $(ECO1_RTL_LIST)
	$(MAKE) check_equivalence $(ECO1_CHECK_VARS)

# Equivalence must fail by a difference on the routed netlist with the revision's read term left
# out. This and the chain cases run with the ECO's variables, as eco1_checks_bad gives them.
eco1_read_term_case: tests/cases/eco1_read_term_left_out.py
	$(MAKE) --no-print-directory $(ROUTED_NETLIST) $(EQUIV)/in/reference.v
	python3 tests/cases/eco1_read_term_left_out.py $(ROUTED_NETLIST) $(EQUIV)/in/read_term_left_out.v
	@status=0; bash tools/equivalence.sh check $(EQUIV)/in/read_term_left_out.v read_term_left_out || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check_equivalence failed on the netlist with a read term left out, as it must"; \
	else \
	  echo "check_equivalence gave exit $$status on a netlist with a read term left out, not a difference"; exit 1; \
	fi

eco1_equivalence_bad: $(ECO1_RTL_LIST)
	$(MAKE) eco1_read_term_case $(ECO1_CHECK_VARS)

# Router markers, antennas and slack of the ECO's routed stage, whose summary is written after
# its repair, as CI judges the block's
eco1_flow_results:
	python3 scripts/check_flow_results.py $(ECO1_REPORTS)/$(ECO1_ROUTED_STAGE).summary.rpt

# The chain comparison must fail on the ECO's chains with a new flop left off, and with two
# start flops moved onto the longest chain
eco1_chains_case: tests/cases/eco1_chains.py tests/scan/chain_growth.py
	@mkdir -p $(SCAN_SIM)/chains
	@for case in drop grow; do \
	  if [ $$case = drop ]; then message='new flops on no chain'; else message='grew by [0-9]* with'; fi; \
	  python3 tests/cases/eco1_chains.py $$case $(SCAN_START_CHAINS) $(SCAN_CHAINS) $(SCAN_SIM)/chains/$$case.txt || exit 1; \
	  if python3 tests/scan/chain_growth.py $(SCAN_START_CHAINS) $(SCAN_SIM)/chains/$$case.txt $(SCAN_NETLIST) \
	    > $(SCAN_SIM)/chains/$$case.out 2>&1; then \
	    cat $(SCAN_SIM)/chains/$$case.out; echo "the chain comparison passed the $$case case"; exit 1; \
	  elif grep "^SCAN FAIL: .*$$message" $(SCAN_SIM)/chains/$$case.out; then \
	    echo "the chain comparison failed on the $$case case, as it must"; \
	  else \
	    cat $(SCAN_SIM)/chains/$$case.out; echo "the chain comparison failed on the $$case case for another reason"; exit 1; \
	  fi; \
	done

# The release check must fail by the cells added when the start is release 1.1's placed layout,
# before its repairs
eco1_release_bad:
	@mkdir -p $(ECO1_FLOW)/cases
	@python3 scripts/check_release.py --start $(ECO1_START_BUILD)/9_scan_stitch.def $(ECO1_FLOW)/$(ECO1_ROUTED_STAGE).def \
	  $(ECO1_REPORTS)/power_summary.rpt > $(ECO1_FLOW)/cases/release_placed_start.out; status=$$?; \
	cat $(ECO1_FLOW)/cases/release_placed_start.out; \
	if [ $$status -eq 1 ] && grep -q '^FAIL cells_added' $(ECO1_FLOW)/cases/release_placed_start.out; then \
	  echo "check_release failed by the cells added against the placed start, as it must"; \
	else \
	  echo "check_release did not fail by the cells added against the placed start"; exit 1; \
	fi

# Sign-off configuration of the ECO
# It reads a design description of the patched sources, written beside them.
$(ECO1)/design.json: design.json $(ECO1_RTL_LIST) $(ECO1_TB_LIST) scripts/design_copy.py
	python3 scripts/design_copy.py design.json --copy $(ECO1) --out $@

# Sign-off of the ECO, after the block's
# Its stages and finished layout first, then the whole run of its configuration in the
# background beside its own checks, with the failures listed at the end
.PHONY: eco1_signoff eco1_signoff_run
eco1_signoff:
	$(MAKE) eco1_final
	@mkdir -p build/signoff
	@$(MAKE) eco1_signoff_run > build/signoff/eco1_signoff_run.out 2>&1 & run=$$!; \
	failed=""; \
	$(MAKE) eco1_checks || failed=" eco1_checks"; \
	echo "== eco1_signoff_run"; \
	wait $$run || failed="$$failed eco1_signoff_run"; \
	cat build/signoff/eco1_signoff_run.out; \
	if [ -n "$$failed" ]; then echo "eco1_signoff failed:$$failed"; exit 1; fi; \
	echo "eco1_signoff passed"

eco1_signoff_run: $(ECO1)/design.json
	@mkdir -p build/signoff
	signoff run signoff/openbill_icd_eco1.toml -j $(SIGNOFF_JOBS) > build/signoff/eco1_whole.log 2>&1; status=$$?; \
	  tail -n 40 build/signoff/eco1_whole.log; \
	  test $$status -eq 0 && tail -n 1 build/signoff/eco1_whole.log | grep -q '^SIGNOFF PASS'
