# Power of the finished layout, under the bench's own loads.
# The bench runs on the final netlist: once for its window of the load, once more to record
# the DUT's activity over that window (tests/power/run.sh).
POWER_NETLIST ?= $(BUILD)/final.v
POWER_SIM ?= build/power_sim
POWER_RUNS := workload partial idle
POWER_SEED_workload := 1
POWER_SEED_partial := 3
POWER_SEED_idle := 4
# The bench is the patched copy that the block is judged by (bench/bench.mk)
POWER_RTL_DIR ?= rtl
POWER_TB_DIR ?= $(BENCH_COPY)/tb
export POWER_RTL_DIR POWER_TB_DIR
POWER_TB_FILES := $(POWER_RTL_DIR)/icd_code_pkg.sv $(shell sed -e 's|//.*||' $(POWER_TB_DIR)/files.f 2>/dev/null)

.PHONY: power power_breakdown check_power check_power_bad

power: $(foreach run,$(POWER_RUNS),$(REPORTS)/power_$(run)_slow.rpt $(REPORTS)/power_$(run)_typical.rpt)

# Simulation model of the netlist and the bench
$(POWER_SIM)/sums/model.sum: $(POWER_NETLIST) $(POWER_TB_FILES) $(BENCH_COPY_LIST) $(BENCH_PATCHES) tests/power/run.sh tests/power/activity_main.cpp \
  tests/scan/cell_models.tcl FORCE
	$(call content_sum,$(shell verilator --version))

$(POWER_SIM)/model/Vpower: $(POWER_SIM)/sums/model.sum
	$(call timed,tests/power/run.sh build $(POWER_NETLIST) $(POWER_SIM) > $(LOGS)/power_model.log 2>&1,$(LOGS)/power_model.log) \
	  || { tail -n 20 $(LOGS)/power_model.log; exit 1; }

# Activity and reports of each load
define power_run
$(POWER_SIM)/$(1)/activity.saif: $(POWER_SIM)/model/Vpower tests/power/saif_window.py
	$$(call timed,tests/power/run.sh run $(1) $(POWER_SEED_$(1)) $(POWER_SIM) $(REPORTS)/power_$(1)_run.rpt \
	  > $(LOGS)/power_sim_$(1).log 2>&1,$(LOGS)/power_sim_$(1).log) || { tail -n 20 $(LOGS)/power_sim_$(1).log; exit 1; }

$(REPORTS)/power_$(1)_run.rpt: $(POWER_SIM)/$(1)/activity.saif
	@test -s $$@

$(REPORTS)/power_$(1)_slow.rpt: $(POWER_SIM)/$(1)/activity.saif $(REPORTS)/power_$(1)_run.rpt $(BUILD)/final.odb \
  $(BUILD)/final.spef flow/power.tcl flow/corners.tcl $(SDC_FUNC)
	export POWER_RUN=$(1) POWER_ACTIVITY=$(abspath $(POWER_SIM)/$(1)/activity.saif); \
	  $$(call layout,flow/power.tcl,$(LOGS)/power_$(1).log)

$(REPORTS)/power_$(1)_typical.rpt: $(REPORTS)/power_$(1)_slow.rpt
	@test -s $$@
endef

$(foreach run,$(POWER_RUNS),$(eval $(call power_run,$(run))))

# Power of the full and idle runs by clock gate, tree level, cell class and threshold
power_breakdown: $(REPORTS)/power_breakdown.rpt

$(REPORTS)/power_breakdown.rpt: $(POWER_SIM)/workload/activity.saif $(POWER_SIM)/idle/activity.saif $(BUILD)/final.odb \
  $(BUILD)/final.spef flow/power_breakdown.tcl flow/corners.tcl $(SDC_FUNC)
	export POWER_SIM_DIR=$(abspath $(POWER_SIM)); $(call layout,flow/power_breakdown.tcl,$(LOGS)/power_breakdown.log)

# The specification's ratios of standard-cell power, judged at the slow corner
check_power: power
	python3 scripts/check_power.py $(REPORTS) --summary $(REPORTS)/power_summary.rpt

# The check must fail on the full and idle reports swapped, by the partial ratio, which the
# true reports meet, and on a report without its total line
check_power_bad: power
	@mkdir -p $(BUILD)/cases/power
	@python3 scripts/check_power.py $(REPORTS) --full idle --idle workload > $(BUILD)/cases/power/swapped.out; \
	if [ $$? -ne 1 ] || ! grep -q '^FAIL partial_ratio slow' $(BUILD)/cases/power/swapped.out; then \
	  cat $(BUILD)/cases/power/swapped.out; echo "check_power passed swapped reports"; exit 1; \
	fi; \
	grep '^FAIL partial_ratio slow' $(BUILD)/cases/power/swapped.out
	cp $(REPORTS)/power_*.rpt $(BUILD)/cases/power/
	sed -i '/^Total /d' $(BUILD)/cases/power/power_partial_slow.rpt
	@$(call expect_failure,python3 scripts/check_power.py $(BUILD)/cases/power,check_power)
