# openbill_icd implementation flow

TOP := openbill_icd
# The lane count is the RTL's own default, set from the trial synthesis (see runs/)
BLOCKS_PER_CYCLE := $(shell sed -n 's/.*parameter int BLOCKS_PER_CYCLE = \([0-9]*\).*/\1/p' rtl/openbill_icd.sv)
RTL_FILE_LIST ?= rtl/files.f
BENCH_TB_LIST ?= build/bench/tb/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

BUILD ?= build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

SDC_FUNC := flow/constraints/openbill_icd_func.sdc
SDC_SHIFT := flow/constraints/openbill_icd_shift.sdc

# Stages that the checks read
# An ECO's build names its own: the routed netlist and DEF, the last one with detailed
# wires and no leakage recovery, and the placed one with its chains.
ROUTED_STAGE ?= 14_recover_power
WIRED_STAGE ?= 13_detail_route
PLACED_STAGE ?= 9_scan_stitch

include tools/tools.mk
include bench/bench.mk
include tests/scan/scan.mk
include tests/power/power.mk
include tools/simulate.mk
include tests/unit/decoder.mk
include tests/unit/resets_netlist.mk

# A bare make builds the layout, not the first target of an include
.DEFAULT_GOAL := flow

export TOP BLOCKS_PER_CYCLE PLATFORM_DIR SYNTH_THREADS
export RTL_FILE_LIST := $(abspath $(RTL_FILE_LIST))
export BUILD_DIR := $(abspath $(BUILD))
export REPORT_DIR := $(abspath $(REPORTS))
export FLOW_DIR := $(abspath flow)
export SDC_FUNC_FILE := $(abspath $(SDC_FUNC))
export SDC_SHIFT_FILE := $(abspath $(SDC_SHIFT))
export SDC_HELPER_DIR := /opt/signoff
export NETLIST := $(abspath $(BUILD)/synth/$(TOP).v)

ROUTED_SHIFT_SUMMARIES := $(addprefix $(REPORTS)/,$(addsuffix _shift.summary.rpt,13_detail_route 13_1_clock_leaves 14_recover_power))
FINAL_VIEWS := $(addprefix $(BUILD)/final,.def .v .lef .spef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc)

RTL_FILES := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILE_LIST) 2>/dev/null)
LAYOUT_COMMON := flow/libraries.tcl tools/layout_hooks.tcl

.PHONY: flow synth floorplan place cts route final check_clocks check_clocks_bad check_floorplan check_floorplan_bad picture clean_flow FORCE

flow: place route

synth: $(NETLIST)
floorplan: $(BUILD)/5_scan_swap.odb
place: $(BUILD)/7_detail_place.odb $(REPORTS)/placed_timing_func.summary.rpt $(REPORTS)/placed_timing_shift.summary.rpt
cts: $(BUILD)/11_shift_hold.odb
route: $(BUILD)/14_recover_power.odb $(ROUTED_SHIFT_SUMMARIES)
final: $(BUILD)/final.gds $(BUILD)/final.png $(FINAL_VIEWS) $(REPORTS)/final_timing_func.summary.rpt $(REPORTS)/final_timing_shift.summary.rpt
check_clocks: $(REPORTS)/clocks_func.pass $(REPORTS)/clocks_shift.pass

# Content sums
# A stage reruns when the content of its inputs or settings changes, not their dates:
# its sum file is rewritten only when the sum differs.
define content_sum
	@mkdir -p $(dir $@) $(LOGS) $(REPORTS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/sums/synth.sum: tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(RTL_FILE_LIST) $(RTL_FILES) FORCE
	$(call content_sum,$(TOP) C=$(BLOCKS_PER_CYCLE) $(SYNTH_VERSION))

$(NETLIST): $(BUILD)/sums/synth.sum
	@mkdir -p $(dir $@)
	$(call synthesize,$(LOGS)/synth.log)

# Layout stages, each from the database of the one before
# $(1) stage, $(2) script, $(3) input files
define layout_stage
$(BUILD)/sums/$(1).sum: $(2) $(LAYOUT_COMMON) tools/tools.mk $(3) FORCE
	$$(call content_sum,$(LAYOUT_VERSION) threads $(LAYOUT_THREADS))

$(BUILD)/$(1).odb: $(BUILD)/sums/$(1).sum
	$$(call layout,$(2),$(LOGS)/$(1).log)
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST) $(SDC_FUNC)))
$(eval $(call layout_stage,2_macros,flow/macros.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_pins,flow/pins.tcl,$(BUILD)/2_macros.odb))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl,$(BUILD)/3_pins.odb))
$(eval $(call layout_stage,5_scan_swap,flow/scan/swap.tcl,$(BUILD)/4_pdn.odb))
$(eval $(call layout_stage,6_global_place,flow/place.tcl,$(BUILD)/5_scan_swap.odb $(SDC_FUNC)))
$(eval $(call layout_stage,7_detail_place,flow/detail_place.tcl,$(BUILD)/6_global_place.odb $(SDC_FUNC)))

# Clock tree, scan chains, repair and routing
# These stages time both corners, from the constraints read again once the tree stands. The
# chains are stitched behind the tree, since their order follows its clock arrivals.
LATE_COMMON := flow/corners.tcl flow/summary.tcl
$(eval $(call layout_stage,8_cts,flow/cts.tcl,$(BUILD)/7_detail_place.odb $(SDC_FUNC) $(LATE_COMMON)))
$(eval $(call layout_stage,9_scan_stitch,flow/scan/stitch.tcl,$(BUILD)/8_cts.odb $(SDC_SHIFT) flow/corners.tcl))
$(eval $(call layout_stage,10_repair,flow/repair.tcl,$(BUILD)/9_scan_stitch.odb $(SDC_FUNC) $(LATE_COMMON)))
$(eval $(call layout_stage,11_shift_hold,flow/shift_hold.tcl,$(BUILD)/10_repair.odb $(SDC_SHIFT) $(LATE_COMMON)))
$(eval $(call layout_stage,12_global_route,flow/global_route.tcl,$(BUILD)/11_shift_hold.odb $(SDC_FUNC) $(LATE_COMMON)))
$(eval $(call layout_stage,13_detail_route,flow/detail_route.tcl,$(BUILD)/12_global_route.odb $(SDC_FUNC) $(LATE_COMMON)))
$(eval $(call layout_stage,13_1_clock_leaves,flow/clock_leaves.tcl,$(BUILD)/13_detail_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(LATE_COMMON)))
$(eval $(call layout_stage,14_recover_power,flow/recover_power.tcl,$(BUILD)/13_1_clock_leaves.odb $(SDC_FUNC) $(LATE_COMMON)))

# Shift timing of the routed stages
# The routed stages time the functional constraints, and the clock-leaf stage shift hold at FF
# alone. Each stage's database is timed again in shift in a session of its own, on the
# parasitics that the stage extracted, both corners loaded, as the final timing does.
# $(1) stage, $(2) its parasitics
define shift_timing
$(BUILD)/$(2): $(BUILD)/$(1).odb
	@test -s $$@

$(BUILD)/sums/$(1)_shift.sum: flow/routed_shift_timing.tcl $(LAYOUT_COMMON) $(LATE_COMMON) tools/tools.mk \
  $(BUILD)/$(1).odb $(BUILD)/$(2) $(SDC_SHIFT) FORCE
	$$(call content_sum,$(LAYOUT_VERSION) threads $(LAYOUT_THREADS))

$(REPORTS)/$(1)_shift.summary.rpt: $(BUILD)/sums/$(1)_shift.sum
	export TIMING_STAGE=$(1) TIMING_SPEF=$(abspath $(BUILD)/$(2)); $$(call layout,flow/routed_shift_timing.tcl,$(LOGS)/$(1)_shift.log)
endef

$(eval $(call shift_timing,13_detail_route,13_detail_route.spef))
$(eval $(call shift_timing,13_1_clock_leaves,13_1_clock_leaves_extracted.spef))
$(eval $(call shift_timing,14_recover_power,14_recover_power_extracted.spef))

# Finished layout
# Fill and the hand-off views from the routed database. The GDS is the DEF streamed by
# KLayout with the cells' layouts; the memory macros have none.
FINISH_DB := $(BUILD)/14_recover_power.odb
PLATFORM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeregfile_64x64.lef \
  fakeregfile_128x64.lef fakeram7_256x32.lef)
PLATFORM_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

$(BUILD)/sums/final.sum: flow/finish.tcl $(LATE_COMMON) tools/tools.mk $(FINISH_DB) FORCE
	$(call content_sum,$(LAYOUT_VERSION))

$(BUILD)/final.odb: $(BUILD)/sums/final.sum
	export FINISH_DB=$(abspath $(FINISH_DB)); $(call layout,flow/finish.tcl,$(LOGS)/final.log)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.lef $(BUILD)/final.spef: $(BUILD)/final.odb
	@test -s $@

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds_merge.py
	$(call timed,$(PYTHON_EXE) flow/gds_merge.py --def $< --gds $@ --platform $(PLATFORM_DIR) \
	  --lef $(PLATFORM_LEFS) --cells $(PLATFORM_GDS) --empty 'fake(regfile|ram7)_.*' > $(LOGS)/final_gds.log 2>&1,$(LOGS)/final_gds.log) \
	  || { tail -n 20 $(LOGS)/final_gds.log; exit 1; }

# Floorplan pictures
# OpenROAD reads the DEF and lists the macros, pins, clock root and cells by unit, and
# KLayout draws the list. $(call picture,DEF,PNG,LOG)
PICTURE_SCRIPTS := flow/picture.tcl flow/picture.py
define picture
	$(call timed,PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(abspath $(1)) PICTURE_TABLE=$(abspath $(2:.png=_picture.txt)) \
	  openroad -no_splash -threads 4 -exit flow/picture.tcl > $(3) 2>&1 \
	  && $(PYTHON_EXE) flow/picture.py --table $(2:.png=_picture.txt) --png $(2) >> $(3) 2>&1,$(3)) \
	  || { tail -n 20 $(3); exit 1; }
endef

$(BUILD)/sums/final_picture.sum: $(PICTURE_SCRIPTS) $(BUILD)/final.def FORCE
	$(call content_sum,picture)

$(BUILD)/final.png: $(BUILD)/sums/final_picture.sum
	$(call picture,$(BUILD)/final.def,$@,$(LOGS)/final_picture.log)

# Timing views, one session a corner
$(BUILD)/final_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef flow/timing_view.tcl $(SDC_FUNC)
	export VIEW_CORNER=$*; $(call layout,flow/timing_view.tcl,$(LOGS)/final_view_$*.log)

$(BUILD)/final_func.sdc: $(SDC_FUNC)
	cp $< $@

$(BUILD)/final_shift.sdc: $(SDC_SHIFT)
	cp $< $@

# Hand-off
# One folder for chip integration: the GDS, the abstract, a timing view at each corner, the
# netlist, the parasitics, stand-alone constraints of both modes and the power reports of
# the three bench runs. Text views get a first line that says what wrote them.
HANDOFF ?= build/handoff
ifndef HANDOFF_COMMIT
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7)
endif
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef _slow.lib _typical.lib _fast.lib .v .spef _func.sdc _shift.sdc)
HANDOFF_POWER := $(foreach run,$(POWER_RUNS),$(addprefix $(HANDOFF)/power/power_$(run)_,run.rpt slow.rpt typical.rpt))
HANDOFF_MADE := from the layout built at commit $(HANDOFF_COMMIT)

.PHONY: handoff check_handoff_sdc check_handoff_sdc_bad
handoff: $(HANDOFF_VIEWS) $(HANDOFF_POWER) $(HANDOFF)/manifest.txt check_handoff_sdc

$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP).spef: $(BUILD)/final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(BUILD)/final.lef
	@mkdir -p $(dir $@)
	{ echo '# Generated by make handoff (flow/finish.tcl) $(HANDOFF_MADE)'; cat $<; } > $@

$(HANDOFF)/$(TOP).v: $(BUILD)/final.v
	@mkdir -p $(dir $@)
	{ echo '// Generated by make handoff (flow/finish.tcl) $(HANDOFF_MADE), without fill and taps'; cat $<; } > $@

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/final_%.lib
	@mkdir -p $(dir $@)
	{ echo '/* Generated by make handoff (flow/timing_view.tcl) $(HANDOFF_MADE), $* corner. Clock-to-output arcs and clock insertion leave out OCV, see the integration notes. */'; \
	  cat $<; } > $@

$(HANDOFF)/power/%.rpt: $(REPORTS)/%.rpt
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_POWER)
	{ echo '# Generated by make handoff $(HANDOFF_MADE): sha256 of each file'; \
	  echo '# The GDS is streamed from the final DEF by flow/gds_merge.py, with the memory macros as empty cells.'; \
	  echo '# The SPEF is written by flow/finish.tcl, and power/ holds the reports of make power (flow/power.tcl).'; \
	  echo '# The memories have typical models only: their timing at the slow and fast corners and their power are estimates.'; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); } > $@

# Stand-alone constraints
# The committed SDCs ask the sign-off helper for their port reference. The hand-off copies
# carry its answer on this layout instead, and each is read in a fresh session on the
# handed-over netlist and parasitics beside the committed one: it must read without a
# warning and give the same worst slack for each clock, check and corner.
# $(call handoff_slack,SDC,NAME): the table to REPORTS/NAME.rpt, the session to LOGS/NAME.log
handoff_slack = export SLACK_SDC=$(abspath $(1)) SLACK_REPORT=$(abspath $(REPORTS)/$(2).rpt) \
  SLACK_NETLIST=$(abspath $(HANDOFF)/$(TOP).v) SLACK_SPEF=$(abspath $(HANDOFF)/$(TOP).spef); \
  $(call layout,flow/handoff_slack.tcl,$(LOGS)/$(2).log)

# $(call handoff_sdc_same,COMMITTED,HANDOFF,NAME): the comparison, by exact text of the tables
handoff_sdc_same = ! grep -nw -e source -e at_mean_arrival -e mean_clock_arrival $(2) \
  && grep -q '^sdc end' $(LOGS)/$(3)_handoff.log.out \
  && ! sed -n '/^sdc start/,/^sdc end/p' $(LOGS)/$(3)_handoff.log.out | grep -Ei 'warning|error' \
  && diff $(REPORTS)/$(3)_committed.rpt $(REPORTS)/$(3)_handoff.rpt

define handoff_sdc
$(HANDOFF)/$(TOP)_$(1).sdc: $(BUILD)/final.odb $(BUILD)/final.spef flow/handoff_sdc.tcl flow/corners.tcl $(2)
	@mkdir -p $$(dir $$@)
	export HANDOFF_MODE=$(1) HANDOFF_SDC=$$(abspath $$@) HANDOFF_COMMIT=$(HANDOFF_COMMIT); \
	  $$(call layout,flow/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$(1).log)

$(REPORTS)/handoff_sdc_$(1).pass: $(HANDOFF)/$(TOP)_$(1).sdc $(2) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef \
  flow/handoff_slack.tcl flow/corners.tcl
	@rm -f $$@
	$$(call handoff_slack,$(2),handoff_slack_$(1)_committed)
	$$(call handoff_slack,$$<,handoff_slack_$(1)_handoff)
	@$$(call handoff_sdc_same,$(2),$$<,handoff_slack_$(1))
	@cat $(REPORTS)/handoff_slack_$(1)_handoff.rpt
	@touch $$@
endef

$(eval $(call handoff_sdc,func,$(SDC_FUNC)))
$(eval $(call handoff_sdc,shift,$(SDC_SHIFT)))

check_handoff_sdc: $(REPORTS)/handoff_sdc_func.pass $(REPORTS)/handoff_sdc_shift.pass

# The comparison must fail on a copy whose input and output budgets count from the clock
# port, as the helper gives before the tree, rather than from the reference register
check_handoff_sdc_bad: $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(REPORTS)/handoff_sdc_func.pass
	@mkdir -p $(BUILD)/cases
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(BUILD)/cases/handoff_func_from_port.sdc
	@! grep -q reference_pin $(BUILD)/cases/handoff_func_from_port.sdc
	$(call handoff_slack,$(BUILD)/cases/handoff_func_from_port.sdc,handoff_slack_bad_handoff)
	cp $(REPORTS)/handoff_slack_func_committed.rpt $(REPORTS)/handoff_slack_bad_committed.rpt
	@$(call expect_failure,$(call handoff_sdc_same,$(SDC_FUNC),$(BUILD)/cases/handoff_func_from_port.sdc,handoff_slack_bad),check_handoff_sdc)

# Final timing and clocks in each mode
$(REPORTS)/final_timing_%.summary.rpt: $(BUILD)/final.odb $(BUILD)/final.spef flow/final_timing.tcl $(SDC_FUNC) $(SDC_SHIFT)
	export TIMING_MODE=$*; $(call layout,flow/final_timing.tcl,$(LOGS)/final_timing_$*.log)

# The specification's limits on insertion delay and skew, at every corner
# The stamp is made only when the check passes, so a failing check runs again.
$(REPORTS)/clocks_%.pass: $(BUILD)/final.odb flow/measure_clocks.tcl flow/corners.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@rm -f $@
	export CLOCK_MODE=$* CLOCK_DB=$(abspath $<); $(call layout,flow/measure_clocks.tcl,$(LOGS)/clocks_$*.log)
	@grep -E '^(clk|axi_clk) ' $(REPORTS)/clocks_$*.rpt
	@touch $@

# The clock check must fail on a layout with one branch of clk on slow buffers
check_clocks_bad: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/cases
	export CASE_IN=$(abspath $<) CASE_OUT=$(abspath $(BUILD)/cases/clock_late_branch.odb); \
	  $(call layout,tests/cases/clock_late_branch.tcl,$(LOGS)/case_clock_late_branch.log)
	@export CLOCK_MODE=func CLOCK_DB=$(abspath $(BUILD)/cases/clock_late_branch.odb) REPORT_DIR=$(abspath $(BUILD)/cases); \
	if $(call layout_status,flow/measure_clocks.tcl,$(LOGS)/check_clocks_bad.log); then \
	  echo "check_clocks passed a layout with a slow branch of clk"; exit 1; \
	else \
	  grep -E 'FAIL' $(BUILD)/cases/clocks_func.rpt; echo "check_clocks failed on the bad case, as it must"; \
	fi

# Placed timing in each mode
define timing_report
$(BUILD)/sums/placed_timing_$(1).sum: flow/report_timing.tcl $(LAYOUT_COMMON) tools/tools.mk $(BUILD)/7_detail_place.odb $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$$(call content_sum,$(LAYOUT_VERSION) threads $(LAYOUT_THREADS))

$(REPORTS)/placed_timing_$(1).summary.rpt: $(BUILD)/sums/placed_timing_$(1).sum
	export TIMING_MODE=$(1); $$(call layout,flow/report_timing.tcl,$(LOGS)/placed_timing_$(1).log)
endef

$(eval $(call timing_report,func))
$(eval $(call timing_report,shift))

# Floorplan and scan targets on the placed design, once the chains are stitched behind the tree
check_floorplan: $(BUILD)/$(PLACED_STAGE).odb
	export CHECK_DB=$(abspath $<); $(call layout,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log

# The check must fail on a layout with a front-end pin moved to the east edge
check_floorplan_bad: $(BUILD)/$(PLACED_STAGE).odb
	@mkdir -p $(BUILD)/cases
	export CASE_IN=$(abspath $<) CASE_OUT=$(abspath $(BUILD)/cases/pin_on_east.odb); \
	  $(call layout,tests/cases/floorplan_pin_on_east.tcl,$(LOGS)/case_pin_on_east.log)
	@export CHECK_DB=$(abspath $(BUILD)/cases/pin_on_east.odb); if $(call layout_status,flow/check_floorplan.tcl,$(LOGS)/check_floorplan_bad.log); then \
	  echo "check_floorplan passed a layout with fe_valid on the east edge"; exit 1; \
	else \
	  grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log; echo "check_floorplan failed on the bad case, as it must"; \
	fi

# Floorplan picture of the placed layout
picture: $(BUILD)/placed.png

$(BUILD)/sums/placed_picture.sum: $(PICTURE_SCRIPTS) $(BUILD)/7_detail_place.odb FORCE
	$(call content_sum,picture)

$(BUILD)/placed.png: $(BUILD)/sums/placed_picture.sum
	$(call picture,$(BUILD)/7_detail_place.def,$@,$(LOGS)/placed_picture.log)

# Census of hold buffers and inverters after QN on the routed layout
# It reads the layout as it stands and never reruns a stage.
.PHONY: census
census:
	@test -s $(BUILD)/$(ROUTED_STAGE).odb || { echo "census: no $(BUILD)/$(ROUTED_STAGE).odb"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	export CENSUS_DB=$(abspath $(BUILD)/$(ROUTED_STAGE).odb); $(call layout,flow/census.tcl,$(LOGS)/census.log)
	@cat $(REPORTS)/census.rpt

clean_flow:
	rm -rf $(BUILD)

# Landing checks, the test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Routed results: router markers, antennas and slack in both modes, unless listed as open
.PHONY: check_flow_results check_flow_results_bad check_flow_results_shift_bad
check_flow_results:
	python3 scripts/check_flow_results.py $(REPORTS)

# $(call expect_failure,COMMAND,CHECK): passes only when COMMAND fails on its bad case
expect_failure = if $(1); then echo "$(2) passed a bad case"; exit 1; else echo "$(2) failed on the bad case, as it must"; fi

# Bad cases of the routed results
# Each is a copy of a clean set of routed summaries with one edit, and the check must fail on
# it with the message given. $(call flow_results_case,NAME,EDIT,MESSAGE)
FLOW_RESULTS_CASES := build/cases/flow_results
define flow_results_case
	@rm -rf $(FLOW_RESULTS_CASES)/$(1) && mkdir -p $(FLOW_RESULTS_CASES)/$(1)
	@cp tests/cases/routed_summaries/*.summary.rpt $(FLOW_RESULTS_CASES)/$(1)/
	@cd $(FLOW_RESULTS_CASES)/$(1) && $(2)
	@if python3 scripts/check_flow_results.py $(FLOW_RESULTS_CASES)/$(1) > $(FLOW_RESULTS_CASES)/$(1).out 2>&1; then \
	  cat $(FLOW_RESULTS_CASES)/$(1).out; echo "check_flow_results passed the $(1) case"; exit 1; \
	elif grep -q '$(3)' $(FLOW_RESULTS_CASES)/$(1).out; then \
	  cat $(FLOW_RESULTS_CASES)/$(1).out; echo "check_flow_results failed on the $(1) case, as it must"; \
	else \
	  cat $(FLOW_RESULTS_CASES)/$(1).out; echo "check_flow_results failed on the $(1) case for another reason"; exit 1; \
	fi
endef

# The check must pass the clean set, then fail on a routed summary with three router markers
# and on a recovered one with 18 pins over their limits
check_flow_results_bad:
	python3 scripts/check_flow_results.py tests/cases/routed_summaries
	$(call flow_results_case,router_markers,cp $(abspath tests/cases/routed_with_markers.rpt) 13_detail_route.summary.rpt,^FAIL  flow_router_markers)
	$(call flow_results_case,limit_violations,sed -i 's/^limit_violations .*/limit_violations 18/' 14_recover_power.summary.rpt,^FAIL  flow_limits)

# In scan shift the check must fail on negative hold after detailed routing, on negative setup
# after the leakage recovery, on a missing summary and on one with a value that is no number
check_flow_results_shift_bad:
	$(call flow_results_case,shift_hold_negative,sed -i 's/^fast_hold_wns_ps .*/fast_hold_wns_ps -2.6/' 13_detail_route_shift.summary.rpt,^FAIL  flow_shift_hold)
	$(call flow_results_case,shift_setup_negative,sed -i 's/^slow_setup_wns_ps .*/slow_setup_wns_ps -15.0/' 14_recover_power_shift.summary.rpt,^FAIL  flow_shift_setup)
	$(call flow_results_case,shift_summary_missing,rm 13_1_clock_leaves_shift.summary.rpt,13_1_clock_leaves_shift.summary.rpt is missing)
	$(call flow_results_case,shift_summary_unreadable,sed -i 's/^fast_hold_wns_ps .*/fast_hold_wns_ps nan/' 14_recover_power_shift.summary.rpt,cannot read the line .fast_hold_wns_ps nan.)

# The clock-leaf stage must stop on a routed layout whose shift hold starts negative: the
# case reads the shift constraints with 100 ps of hold uncertainty in place of 8, in a folder
# of its own, and the stage must end with its own message before it writes anything there
CLOCK_LEAVES_CASE := build/cases/clock_leaves_shift_hold
.PHONY: check_clock_leaves_bad
check_clock_leaves_bad: $(BUILD)/13_detail_route.odb
	@rm -rf $(CLOCK_LEAVES_CASE) && mkdir -p $(CLOCK_LEAVES_CASE)
	ln -s $(abspath $<) $(CLOCK_LEAVES_CASE)/13_detail_route.odb
	sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 100 /' $(SDC_SHIFT) > $(CLOCK_LEAVES_CASE)/shift.sdc
	@grep -q '^set_clock_uncertainty -hold 100 ' $(CLOCK_LEAVES_CASE)/shift.sdc
	@export BUILD_DIR=$(abspath $(CLOCK_LEAVES_CASE)) REPORT_DIR=$(abspath $(CLOCK_LEAVES_CASE)) \
	  SDC_SHIFT_FILE=$(abspath $(CLOCK_LEAVES_CASE)/shift.sdc); \
	if $(call layout_status,flow/clock_leaves.tcl,$(LOGS)/check_clock_leaves_bad.log); then \
	  echo "the clock-leaf stage passed a layout whose shift hold starts negative"; exit 1; \
	elif grep 'shift hold slack .* ps at FF starts negative' $(LOGS)/check_clock_leaves_bad.log.out \
	  && test ! -e $(CLOCK_LEAVES_CASE)/13_1_clock_leaves.odb; then \
	  echo "the clock-leaf stage stopped on the bad case, as it must"; \
	else \
	  tail -n 20 $(LOGS)/check_clock_leaves_bad.log.out; echo "the clock-leaf stage failed on the bad case for another reason"; exit 1; \
	fi

# Release 1.1's own targets: routed cells, idle ratio and full-load power at SS
# An ECO names its start's routed DEF in RELEASE_START and is held to its own targets,
# with the cells that it added in place of the routed cells.
RELEASE_START ?=
RELEASE_ARGS = $(if $(RELEASE_START),--start $(RELEASE_START) )$(BUILD)/$(ROUTED_STAGE).def

.PHONY: check_release check_release_bad
check_release: check_power
	python3 scripts/check_release.py $(RELEASE_ARGS) $(REPORTS)/power_summary.rpt

# The check must fail by the idle ratio on release 1.0's power summary
check_release_bad: $(BUILD)/$(ROUTED_STAGE).odb
	@python3 scripts/check_release.py $(RELEASE_ARGS) tests/cases/power_summary_release_1_0.rpt \
	  > $(BUILD)/check_release_bad.out; status=$$?; cat $(BUILD)/check_release_bad.out; \
	if [ $$status -eq 1 ] && grep -q '^FAIL idle_ratio' $(BUILD)/check_release_bad.out; then \
	  echo "check_release failed on release 1.0's summary, as it must"; \
	else \
	  echo "check_release did not fail by the idle ratio on release 1.0's summary"; exit 1; \
	fi

# SLVT share of the routed cells
.PHONY: check_slvt check_slvt_bad
check_slvt: $(BUILD)/$(ROUTED_STAGE).odb
	python3 scripts/check_slvt.py $(BUILD)/$(ROUTED_STAGE).def

# The check must fail on a layout with two SLVT cells of three
check_slvt_bad:
	@$(call expect_failure,python3 scripts/check_slvt.py tests/cases/slvt_heavy.def,check_slvt)

# Feed points of the IR analyses
# signoff/feed_points.toml is generated from the routed layout's M7 straps and committed;
# the check fails when the layout's straps no longer give the committed points.
.PHONY: feed_points check_feed_points check_feed_points_bad
feed_points: $(BUILD)/$(WIRED_STAGE).odb
	python3 scripts/feed_points.py $(BUILD)/$(WIRED_STAGE).def --toml signoff/feed_points.toml

check_feed_points: $(BUILD)/$(WIRED_STAGE).odb
	python3 scripts/feed_points.py $(BUILD)/$(WIRED_STAGE).def --toml $(BUILD)/feed_points.toml
	cmp signoff/feed_points.toml $(BUILD)/feed_points.toml

# The check must fail on the points of a layout with one M7 strap less
check_feed_points_bad: $(BUILD)/$(WIRED_STAGE).odb
	@mkdir -p $(BUILD)/cases
	@sed '0,/NEW M7 [0-9]* + SHAPE STRIPE/{/NEW M7 [0-9]* + SHAPE STRIPE/d}' $(BUILD)/$(WIRED_STAGE).def > $(BUILD)/cases/one_strap_less.def
	@python3 scripts/feed_points.py $(BUILD)/cases/one_strap_less.def --toml $(BUILD)/cases/feed_points.toml > /dev/null
	@$(call expect_failure,cmp -s signoff/feed_points.toml $(BUILD)/cases/feed_points.toml,check_feed_points)

# Equivalence of the routed netlist with the RTL
# Scan is held off (scan_en and test_mode low) and the scan outputs are left out on both
# sides. The checker takes its inputs from a real folder one level below its own, so the
# routed stage's netlist is copied there. The commands live in tools/equivalence.sh, kept
# out of the flow's sums.
EQUIV ?= build/equiv
ROUTED_NETLIST := $(EQUIV)/in/$(ROUTED_STAGE).v
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
export EQUIV_THREADS EQUIV_WALL_S
export EQUIV_DIR := $(abspath $(EQUIV))

.PHONY: check_equivalence check_equivalence_bad

$(ROUTED_NETLIST): $(BUILD)/$(ROUTED_STAGE).odb
	@mkdir -p $(dir $@) $(EQUIV)/logs
	cp $(BUILD)/$(ROUTED_STAGE).v $@

$(EQUIV)/in/reference.v: $(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/synth_stages.tcl tools/equivalence.sh
	$(call timed,bash tools/equivalence.sh prepare > $(EQUIV)/logs/prepare.log 2>&1,$(EQUIV)/logs/prepare.log) \
	  || { tail -n 30 $(EQUIV)/logs/prepare.log; exit 1; }

check_equivalence: $(ROUTED_NETLIST) $(EQUIV)/in/reference.v
	$(call timed,bash tools/equivalence.sh check $(ROUTED_NETLIST) routed,$(EQUIV)/logs/equivalence_routed.log)

# The check must fail on the routed netlist with one AND2 before a data bit turned into an OR2,
# and fail by a difference, not by a crash or a time-out
check_equivalence_bad: $(ROUTED_NETLIST) $(EQUIV)/in/reference.v tests/cases/equivalence_and_to_or.py
	python3 tests/cases/equivalence_and_to_or.py $(ROUTED_NETLIST) $(EQUIV)/in/and_to_or.v
	@status=0; bash tools/equivalence.sh check $(EQUIV)/in/and_to_or.v and_to_or || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check_equivalence failed on the bad case, as it must"; \
	else \
	  echo "check_equivalence gave exit $$status on a netlist with an OR2 for an AND2, not a difference"; exit 1; \
	fi

# The README's layout picture, from the routed layout's floorplan picture
.PHONY: layout_picture
layout_picture: $(BUILD)/final.png
	convert $< -resize 560x -colors 64 -strip doc/layout.png

# Four-state simulation from reset: no control output may be unknown once reset has ended,
# through a first codeword that needs pass two, and again from a random start state
# An ECO's build names its own RTL and bench lists and output folders.
XSTATE_OUT ?= build/tb
XSTATE_CASES ?= build/cases/xstate

.PHONY: check_xstate check_xstate_bad
check_xstate: $(BENCH_TB_LIST)
	BENCH_RTL_LIST=$(RTL_FILE_LIST) BENCH_TB_LIST=$(BENCH_TB_LIST) BENCH_OUT=$(XSTATE_OUT) tools/run_bench.sh xcheck

# The check must fail on the RTL with pcs_valid left out of reset, by an unknown PCS output
check_xstate_bad: tests/cases/xstate_unreset_pcs_valid.py $(BENCH_TB_LIST)
	python3 tests/cases/xstate_unreset_pcs_valid.py $(RTL_FILE_LIST) $(XSTATE_CASES)
	@if BENCH_RTL_LIST=$(XSTATE_CASES)/files.f BENCH_TB_LIST=$(BENCH_TB_LIST) BENCH_OUT=$(XSTATE_CASES)/bench \
	  tools/run_bench.sh xcheck > $(XSTATE_CASES)/bench.out 2>&1; then \
	  cat $(XSTATE_CASES)/bench.out; echo "check_xstate passed the RTL with pcs_valid out of reset"; exit 1; \
	elif grep 'BENCH FAIL: PCS output unknown after reset' $(XSTATE_CASES)/bench.out; then \
	  echo "check_xstate failed on the bad case, as it must"; \
	else \
	  cat $(XSTATE_CASES)/bench.out; echo "check_xstate failed on the bad case for another reason"; exit 1; \
	fi

# The spacing run must fail on the transmit capture with one reader, whose window runs on only
# at 256-cycle spacing: a stream's latency climbs past the run's allowance
SPACING_CASE ?= build/cases/spacing

.PHONY: check_spacing_bad
check_spacing_bad: tests/cases/tx_capture_one_reader.patch $(BENCH_TB_LIST)
	rm -rf $(SPACING_CASE) && mkdir -p $(SPACING_CASE)
	cp -r rtl $(SPACING_CASE)/rtl
	patch -s -d $(SPACING_CASE) -p1 < tests/cases/tx_capture_one_reader.patch
	sed 's|^rtl/|$(SPACING_CASE)/rtl/|' rtl/files.f > $(SPACING_CASE)/rtl/files.f
	@if BENCH_RTL_LIST=$(SPACING_CASE)/rtl/files.f BENCH_TB_LIST=$(BENCH_TB_LIST) BENCH_OUT=$(SPACING_CASE)/bench \
	  tools/run_bench.sh $(BENCH_SIMULATOR) spacing > $(SPACING_CASE)/bench.out 2>&1; then \
	  cat $(SPACING_CASE)/bench.out; echo "the spacing run passed the capture with one reader"; exit 1; \
	elif grep -h '^BENCH FAIL: .*latency .* more than 40 apart' $(SPACING_CASE)/bench/$(BENCH_SIMULATOR)_*.log; then \
	  echo "the spacing run failed on the capture with one reader, as it must"; \
	else \
	  cat $(SPACING_CASE)/bench.out; tail -n 5 $(SPACING_CASE)/bench/$(BENCH_SIMULATOR)_*.log; \
	  echo "the spacing run failed on the capture with one reader for another reason"; exit 1; \
	fi

# The axi run must fail on the write port that writes whenever its ready is high: a CTRL write cut
# by axi_rst_n before its ready writes the 0x0 that the master drives in reset
AXI_RESET_CASE ?= build/cases/axi_reset

.PHONY: check_axi_reset_bad
check_axi_reset_bad: tests/cases/axi_write_without_valids.patch $(BENCH_TB_LIST)
	rm -rf $(AXI_RESET_CASE) && mkdir -p $(AXI_RESET_CASE)
	cp -r rtl $(AXI_RESET_CASE)/rtl
	patch -s -d $(AXI_RESET_CASE) -p1 < tests/cases/axi_write_without_valids.patch
	sed 's|^rtl/|$(AXI_RESET_CASE)/rtl/|' rtl/files.f > $(AXI_RESET_CASE)/rtl/files.f
	@if BENCH_RTL_LIST=$(AXI_RESET_CASE)/rtl/files.f BENCH_TB_LIST=$(BENCH_TB_LIST) BENCH_OUT=$(AXI_RESET_CASE)/bench \
	  tools/run_bench.sh $(BENCH_SIMULATOR) axi > $(AXI_RESET_CASE)/bench.out 2>&1; then \
	  cat $(AXI_RESET_CASE)/bench.out; echo "the axi run passed the write port without its valids"; exit 1; \
	elif grep -h '^BENCH FAIL: write to 004 cut by axi_rst_n in clk cycle [23]: CTRL reads 00000000, expected 00000003' \
	  $(AXI_RESET_CASE)/bench/$(BENCH_SIMULATOR)_*.log; then \
	  echo "the axi run failed on the write port without its valids, as it must"; \
	else \
	  cat $(AXI_RESET_CASE)/bench.out; tail -n 5 $(AXI_RESET_CASE)/bench/$(BENCH_SIMULATOR)_*.log; \
	  echo "the axi run failed on the write port without its valids for another reason"; exit 1; \
	fi

# The register-file models must stop a run that reads and writes one address in one cycle once
# their ports have been idle, and pass reads and writes at different addresses or in different
# cycles, and one address at both ports before that, as at power-up
COLLISION_CASES ?= build/cases/regfile_collision

.PHONY: check_memory_models check_memory_models_bad
check_memory_models: $(BENCH_TB_LIST)
	BENCH_TB_LIST=$(BENCH_TB_LIST) BENCH_OUT=$(COLLISION_CASES) tools/run_collision_case.sh apart

# The check must fail in both simulators by the models' own message, on a read and a write at
# one address, and on ports that are never idle
check_memory_models_bad: $(BENCH_TB_LIST)
	@mkdir -p $(COLLISION_CASES)
	@for case in same never_idle; do \
	  if [ $$case = same ]; then message='read and write at address 9 '; else message='never idle together'; fi; \
	  if BENCH_TB_LIST=$(BENCH_TB_LIST) BENCH_OUT=$(COLLISION_CASES) tools/run_collision_case.sh $$case \
	    > $(COLLISION_CASES)/$$case.out 2>&1; then \
	    cat $(COLLISION_CASES)/$$case.out; echo "check_memory_models passed the $$case case"; exit 1; \
	  elif [ "$$(grep -c "FAIL  BENCH FAIL: .*u_rf: .*$$message" $(COLLISION_CASES)/$$case.out)" -eq 2 ]; then \
	    cat $(COLLISION_CASES)/$$case.out; echo "check_memory_models failed on the $$case case, as it must"; \
	  else \
	    cat $(COLLISION_CASES)/$$case.out; echo "check_memory_models failed on the $$case case for another reason"; exit 1; \
	  fi; \
	done

# Sign-off of the block
# From a clean checkout: the layout to GDS first, stopping at a failure, since nothing can be
# judged without it. Then the whole sign-off run, in the background since it takes longest,
# and the hand-off views and the project's own checks, each run whatever the others gave, with
# the failures listed at the end. Only SIGNOFF PASS passes the run. The sign-off configuration
# reads the layout from build/flow and the bench from build/bench, so BUILD and BENCH_COPY keep
# their defaults here.
SIGNOFF_JOBS ?= 8
SIGNOFF_CHECKS := handoff check_clocks check_slvt check_power check_release check_scan check_resets_netlist check_xstate \
  check_memory_models check_equivalence check_floorplan check_feed_points

.PHONY: signoff signoff_run
signoff:
	$(MAKE) final bench_copy
	@mkdir -p build/signoff
	@start=$$(date +%s); \
	$(MAKE) signoff_run > build/signoff/signoff_run.out 2>&1 & run=$$!; \
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "== signoff_run"; \
	wait $$run || failed="$$failed signoff_run"; \
	cat build/signoff/signoff_run.out; \
	echo "make signoff checks took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

signoff_run: $(BENCH_TB_LIST)
	@mkdir -p build/signoff
	signoff run signoff/openbill_icd.toml -j $(SIGNOFF_JOBS) > build/signoff/whole.log 2>&1; status=$$?; \
	  tail -n 40 build/signoff/whole.log; \
	  test $$status -eq 0 && tail -n 1 build/signoff/whole.log | grep -q '^SIGNOFF PASS'
