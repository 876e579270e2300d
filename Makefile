# openbill_icd implementation flow

TOP := openbill_icd
# The trial synthesis gave 148,752 cells at 8 block columns a cycle, 113,319 at 4 and
# 90,540 at 2, so the block is built at 2, the count nearest 80,000.
BLOCKS_PER_CYCLE ?= 2
RTL_FILE_LIST ?= rtl/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD ?= build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

SDC_FUNC := flow/constraints/openbill_icd_func.sdc
SDC_SHIFT := flow/constraints/openbill_icd_shift.sdc

include tools/tools.mk

export TOP BLOCKS_PER_CYCLE PLATFORM_DIR SYNTH_THREADS
export RTL_FILE_LIST := $(abspath $(RTL_FILE_LIST))
export BUILD_DIR := $(abspath $(BUILD))
export REPORT_DIR := $(abspath $(REPORTS))
export FLOW_DIR := $(abspath flow)
export SDC_FUNC_FILE := $(abspath $(SDC_FUNC))
export SDC_SHIFT_FILE := $(abspath $(SDC_SHIFT))
export SDC_HELPER_DIR := /opt/signoff
export NETLIST := $(abspath $(BUILD)/synth/$(TOP).v)

RTL_FILES := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILE_LIST) 2>/dev/null)
LAYOUT_COMMON := flow/libraries.tcl

.PHONY: flow synth floorplan place check_floorplan check_floorplan_bad picture clean_flow FORCE

flow: place

synth: $(NETLIST)
floorplan: $(BUILD)/5_scan_swap.odb
place: $(BUILD)/8_detail_place.odb $(REPORTS)/placed_timing_func.summary.rpt $(REPORTS)/placed_timing_shift.summary.rpt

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
$(eval $(call layout_stage,7_scan_stitch,flow/scan/stitch.tcl,$(BUILD)/6_global_place.odb))
$(eval $(call layout_stage,8_detail_place,flow/detail_place.tcl,$(BUILD)/7_scan_stitch.odb $(SDC_FUNC)))

# Placed timing in each mode
define timing_report
$(BUILD)/sums/placed_timing_$(1).sum: flow/report_timing.tcl $(LAYOUT_COMMON) tools/tools.mk $(BUILD)/8_detail_place.odb $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$$(call content_sum,$(LAYOUT_VERSION) threads $(LAYOUT_THREADS))

$(REPORTS)/placed_timing_$(1).summary.rpt: $(BUILD)/sums/placed_timing_$(1).sum
	export TIMING_MODE=$(1); $$(call layout,flow/report_timing.tcl,$(LOGS)/placed_timing_$(1).log)
endef

$(eval $(call timing_report,func))
$(eval $(call timing_report,shift))

# Floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/8_detail_place.odb
	export CHECK_DB=$(abspath $<); $(call layout,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log

# The check must fail on a layout with a front-end pin moved to the east edge
check_floorplan_bad: $(BUILD)/8_detail_place.odb
	@mkdir -p $(BUILD)/cases
	export CASE_IN=$(abspath $<) CASE_OUT=$(abspath $(BUILD)/cases/pin_on_east.odb); \
	  $(call layout,tests/cases/floorplan_pin_on_east.tcl,$(LOGS)/case_pin_on_east.log)
	@export CHECK_DB=$(abspath $(BUILD)/cases/pin_on_east.odb); if $(call layout_status,flow/check_floorplan.tcl,$(LOGS)/check_floorplan_bad.log); then \
	  echo "check_floorplan passed a layout with fe_valid on the east edge"; exit 1; \
	else \
	  grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log; echo "check_floorplan failed on the bad case, as it must"; \
	fi

# Picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/8_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(BUILD)/8_detail_place.def) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $@

clean_flow:
	rm -rf $(BUILD)
