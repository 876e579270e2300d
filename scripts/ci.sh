#!/usr/bin/env bash
# Landing checks: the patched bench copy, sign-off's function checks, the memory models' collision check, the unit benches
# (pass two, syndrome, and the decoder at every lane count in both simulators), the flow at full size
# through detailed routing, equivalence of the routed netlist with the RTL, the scan shift through
# every chain, both resets at idle on the routed netlist, the routed results, the floorplan check and
# the early sign-off on the placed layout.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

verdict() {
  # signoff exits 0 on PASS, OPEN and PARTIAL; the last line names the verdict
  local log=$1
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
  local out=build/signoff/ci-function.log
  mkdir -p build/signoff
  signoff run signoff/openbill_icd.toml --only "$1" -j "${CI_CORES:-12}" --out build/signoff/ci-function 2>&1 | tee "$out"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && verdict "$out"
}

signoff_early() {
  local out=build/signoff/ci-early.log
  mkdir -p build/signoff
  signoff run signoff/openbill_icd.toml --early "$1" -j "${CI_CORES:-12}" 2>&1 | tee "$out"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && verdict "$out"
}

step bench-copy make bench_copy
step function signoff_only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
step memory-models make check_memory_models
step spacing-bad make check_spacing_bad
step axi-reset-bad make check_axi_reset_bad
step memory-models-bad make check_memory_models_bad
step unit tests/unit/run.sh
step decoder-unit make decoder-unit
step flow make flow LAYOUT_THREADS=8
step equivalence make check_equivalence EQUIV_THREADS=8
step equivalence-bad make check_equivalence_bad EQUIV_THREADS=8
step scan make check_scan
step scan-bad make check_scan_bad
step resets-netlist make check_resets_netlist
step resets-netlist-bad make check_resets_netlist_bad
step flow-results make check_flow_results
step flow-results-bad make check_flow_results_bad
step flow-results-shift-bad make check_flow_results_shift_bad
step clock-leaves-bad make check_clock_leaves_bad
step feed-points make check_feed_points
step feed-points-bad make check_feed_points_bad
step slvt make check_slvt
step slvt-bad make check_slvt_bad
step release-bad make check_release_bad
step floorplan-check make check_floorplan
step floorplan-check-bad make check_floorplan_bad
step early signoff_early build/flow/9_scan_stitch.def

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
