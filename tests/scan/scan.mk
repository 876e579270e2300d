# Scan shift of the routed netlist: every chain flushed with a pattern longer than itself.
# It reads the netlist and chain report that the flow leaves and never reruns a stage.
SCAN_NETLIST ?= $(BUILD)/$(ROUTED_STAGE).v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_SIM ?= build/scan_sim
# An ECO's chains are also compared with those of the layout it started from
SCAN_START_CHAINS ?=

.PHONY: check_scan check_scan_bad
check_scan:
	tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM)/routed
	$(if $(SCAN_START_CHAINS),python3 tests/scan/chain_growth.py $(SCAN_START_CHAINS) $(SCAN_CHAINS) $(SCAN_NETLIST))

# The check must fail on a netlist whose chain 3 skips one flop, and on one whose first lockup
# latch never opens, each time on that chain alone
check_scan_bad:
	@mkdir -p $(SCAN_SIM)/broken $(SCAN_SIM)/closed_latch
	python3 tests/cases/scan_broken_link.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM)/broken/netlist.v
	@if tests/scan/run.sh $(SCAN_SIM)/broken/netlist.v $(SCAN_CHAINS) $(SCAN_SIM)/broken > $(SCAN_SIM)/broken/run.out 2>&1; then \
	  cat $(SCAN_SIM)/broken/run.out; echo "check_scan passed a netlist with a broken chain link"; exit 1; \
	elif grep -q '^SCAN FAIL: 1 of 16 chains' $(SCAN_SIM)/broken/run.out && grep -q '^chain  3 .*FAIL' $(SCAN_SIM)/broken/run.out; then \
	  grep -E '^(chain|SCAN|seed)' $(SCAN_SIM)/broken/run.out; echo "check_scan failed on the broken link, as it must"; \
	else \
	  cat $(SCAN_SIM)/broken/run.out; echo "check_scan failed on the broken link for another reason"; exit 1; \
	fi
	python3 tests/cases/scan_latch_closed.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM)/closed_latch/netlist.v \
	  | tee $(SCAN_SIM)/closed_latch/case.out
	@chain=$$(sed -n 's/^chain \([0-9]*\): lockup latch.*/\1/p' $(SCAN_SIM)/closed_latch/case.out); \
	if tests/scan/run.sh $(SCAN_SIM)/closed_latch/netlist.v $(SCAN_CHAINS) $(SCAN_SIM)/closed_latch > $(SCAN_SIM)/closed_latch/run.out 2>&1; then \
	  cat $(SCAN_SIM)/closed_latch/run.out; echo "check_scan passed a netlist with a lockup latch that never opens"; exit 1; \
	elif grep -q '^SCAN FAIL: 1 of 16 chains' $(SCAN_SIM)/closed_latch/run.out && grep -q "^chain *$$chain .*FAIL" $(SCAN_SIM)/closed_latch/run.out; then \
	  grep -E '^(chain|SCAN|seed)' $(SCAN_SIM)/closed_latch/run.out; echo "check_scan failed on the closed latch, as it must"; \
	else \
	  cat $(SCAN_SIM)/closed_latch/run.out; echo "check_scan failed on the closed latch for another reason"; exit 1; \
	fi
