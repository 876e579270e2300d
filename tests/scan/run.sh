#!/usr/bin/env bash
# Usage: tests/scan/run.sh NETLIST CHAINS OUT_DIR
# Exits 0 only when every chain shifts its pattern through in both runs.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
chains=$2
out=$3
threads=${SCAN_THREADS:-4}
mkdir -p "$out"
for file in "$netlist" "$chains"; do
  test -s "$file" || { echo "SCAN FAIL: missing $file"; exit 1; }
done

# Chain lengths and cell models
python3 tests/scan/chain_lengths.py "$chains" "$out/lengths.hex"
CELL_MODELS=$out/cells.v MACRO_MODELS=$out/macros.v \
  yosys -q -c tests/scan/cell_models.tcl > "$out/cell_models.log" 2>&1 || { tail -n 20 "$out/cell_models.log"; exit 1; }

# Build
# Random start values and random X stand in for four states: an output that hangs on
# anything but the shifted stream differs between the two seeds or from the pattern.
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --top-module scan_shift_tb \
  -Mdir "$out/model" -j "$threads" --build-jobs "$threads" \
  "$out/cells.v" "$out/macros.v" "$netlist" tests/scan/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }
echo "built in $((SECONDS - start)) s"

# Two runs from different random states
status=0
for seed in 1 2; do
  log=$out/shift_seed$seed.log
  start=$SECONDS
  set +e
  "$out/model/Vscan_shift_tb" +lengths="$out/lengths.hex" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  set -e
  grep -E '^(chain|shifted|SCAN)' "$log" | grep -v ': PASS$' || true
  if [ "$(grep '^SCAN' "$log" | tail -n 1)" != "SCAN PASS" ] || grep -q -e '%Error' -e 'SCAN FAIL' "$log"; then
    echo "seed $seed: FAIL in $((SECONDS - start)) s"
    status=1
  else
    echo "seed $seed: PASS in $((SECONDS - start)) s"
  fi
done
exit $status
