# Both resets at idle on the routed netlist (release 1.1 review R2): the unit bench of both
# resets, with each clock gate read at its kit cell (NETLIST), in the project simulator with the
# cell models of the scan shift simulation. It reads the netlist that check_scan reads and
# never reruns a stage.
RESETS_NETLIST ?= $(BUILD)/$(ROUTED_STAGE).v
RESETS_SIM ?= build/resets_netlist
RESETS_SEEDS := 1 2
# An ECO's build names its patched copy of the bench
RESETS_BENCH ?= tests/unit/openbill_icd_resets_tb.sv
RESETS_BENCH_FILES := $(addprefix tb/macros/,fakeram7_256x32.sv fakeregfile_128x64.sv fakeregfile_32x46.sv \
  fakeregfile_64x64.sv) rtl/icd_code_pkg.sv tests/unit/icd_code_model_pkg.sv $(RESETS_BENCH)

# $(call resets_netlist,NETLIST,FOLDER): cell models, a file list, and the bench at each seed;
# a run passes on exit status 0 and its own pass line
define resets_netlist
test -s $(1) || { echo "RESETS FAIL: missing $(1)"; exit 1; }
@mkdir -p $(2)
CELL_MODELS=$(abspath $(2))/cells.v MACRO_MODELS=$(abspath $(2))/macro_ports.v \
  yosys -q -c tests/scan/cell_models.tcl > $(2)/cell_models.log 2>&1 || { tail -n 20 $(2)/cell_models.log; exit 1; }
printf '%s\n' $(abspath $(2)/cells.v $(filter tb/macros/%,$(RESETS_BENCH_FILES)) $(1) \
  $(filter-out tb/macros/%,$(RESETS_BENCH_FILES))) > $(2)/files.f
@failed=0; for seed in $(RESETS_SEEDS); do \
  if $(call SIMULATE_NETLIST,$(2)/files.f,openbill_icd_resets_tb,+seed=$$seed) \
       > $(2)/seed_$$seed.log 2>&1 && grep -q '^PASS openbill_icd_resets_tb:' $(2)/seed_$$seed.log; then \
    echo "seed $$seed: $$(grep '^PASS openbill_icd_resets_tb:' $(2)/seed_$$seed.log)"; \
  else \
    echo "seed $$seed: FAIL (see $(2)/seed_$$seed.log)"; grep -m 5 -i 'error\|fail' $(2)/seed_$$seed.log; failed=1; \
  fi; \
done; test $$failed -eq 0
endef

.PHONY: check_resets_netlist check_resets_netlist_bad
check_resets_netlist:
	$(call resets_netlist,$(RESETS_NETLIST),$(RESETS_SIM)/routed)

# The check must fail on a netlist whose two FFE history gates have their enable tied high,
# by the bench's check that every gate closes at idle
check_resets_netlist_bad:
	@mkdir -p $(RESETS_SIM)/ffe_open
	python3 tests/cases/resets_ffe_gate_open.py $(RESETS_NETLIST) $(RESETS_SIM)/ffe_open/netlist.v
	@if $(MAKE) --no-print-directory check_resets_netlist RESETS_NETLIST=$(RESETS_SIM)/ffe_open/netlist.v \
	  RESETS_SIM=$(RESETS_SIM)/ffe_open/run > $(RESETS_SIM)/ffe_open/run.out 2>&1; then \
	  cat $(RESETS_SIM)/ffe_open/run.out; echo "check_resets_netlist passed a netlist with the FFE history gates held open"; exit 1; \
	elif grep -q 'gates still open at idle, enables 011000000000000' $(RESETS_SIM)/ffe_open/run/routed/seed_1.log; then \
	  grep -m 3 'gates still open' $(RESETS_SIM)/ffe_open/run/routed/seed_1.log; \
	  echo "check_resets_netlist failed on the open FFE history gates, as it must"; \
	else \
	  cat $(RESETS_SIM)/ffe_open/run.out; echo "check_resets_netlist failed on the bad case for another reason"; exit 1; \
	fi
