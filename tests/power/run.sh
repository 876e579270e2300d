#!/usr/bin/env bash
# Usage: tests/power/run.sh build NETLIST OUT_DIR
#        tests/power/run.sh run NAME SEED OUT_DIR REPORT
set -euo pipefail
cd "$(dirname "$0")/../.."

threads=${POWER_SIM_THREADS:-4}
rtl=${POWER_RTL_DIR:-rtl}
tb=${POWER_TB_DIR:-tb}
cycle_limit=50000

build() {
  local netlist=$1
  local out=$2
  mkdir -p "$out"
  test -s "$netlist" || { echo "POWER SIM FAIL: missing $netlist"; exit 1; }

  # Cell models, as for the scan shift simulation
  CELL_MODELS=$out/cells.v MACRO_MODELS=$out/macro_ports.v \
    yosys -q -c tests/scan/cell_models.tcl > "$out/cell_models.log" 2>&1 || { tail -n 20 "$out/cell_models.log"; exit 1; }

  # Build
  # The bench's clock is 0.7407 ns, which its own 1 ps precision would round to 0.740 ns,
  # so every time is taken at 10 fs.
  rm -rf "$out/model"
  verilator --cc --exe --build --timing --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale-override 1ns/10fs \
    --top-module openbill_icd_tb -Mdir "$out/model" -j "$threads" --build-jobs "$threads" -o Vpower \
    "$out/cells.v" "$tb"/macros/*.sv "$netlist" "$rtl"/icd_code_pkg.sv "$tb"/icd_model_pkg.sv "$tb"/openbill_icd_tb.sv \
    tests/power/activity_main.cpp > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }
}

figure() {
  sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" "$1" | tail -n 1
}

# Two runs of one test: the first gives the bench's window of the load, the second records
# the DUT's activity over that window and must repeat the first exactly.
run() {
  local name=$1
  local seed=$2
  local out=$3
  local report=$4
  local model=$out/model/Vpower
  local args=(+verilator+seed+"$seed" +test="$name" +seed="$seed" +period_ns=0.7407)
  test -x "$model" || { echo "POWER SIM FAIL: missing $model"; exit 1; }
  mkdir -p "$out/$name" "$(dirname "$report")"
  rm -f "$report" "$out/$name/activity.saif"

  local start=$SECONDS
  "$model" "${args[@]}" > "$out/$name/plain.log" 2>&1 || true
  local plain_s=$((SECONDS - start))
  local from to
  from=$(figure "$out/$name/plain.log" "${name}_from_ns")
  to=$(figure "$out/$name/plain.log" "${name}_to_ns")
  check "$out/$name/plain.log" "$name" "$from" "$to"

  start=$SECONDS
  "$model" "${args[@]}" +activity="$out/$name/window.saif" +activity_from_ns="$from" +activity_to_ns="$to" \
    > "$out/$name/activity.log" 2>&1 || true
  local activity_s=$((SECONDS - start))
  check "$out/$name/activity.log" "$name" "$from" "$to"
  grep -q '^ACTIVITY window' "$out/$name/activity.log" || { echo "POWER SIM FAIL: $name wrote no activity"; exit 1; }
  if [ "$(grep -E '^(FIGURE|test )' "$out/$name/plain.log")" != "$(grep -E '^(FIGURE|test )' "$out/$name/activity.log")" ]; then
    echo "POWER SIM FAIL: $name differs between its two runs"
    exit 1
  fi
  python3 tests/power/saif_window.py "$out/$name/window.saif" "$out/$name/window.saif.opening" "$out/$name/activity.saif"

  local cycles
  cycles=$(sed -n 's/^test .* in \([0-9]*\) cycles$/\1/p' "$out/$name/activity.log")
  {
    echo "run $name"
    echo "seed $seed"
    echo "bench PASS"
    echo "cycles $cycles"
    echo "cycle_limit $cycle_limit"
    echo "window_ns $from $to"
    echo "window_cycles $(python3 -c "print(round(($to - $from) / 0.7407))")"
    echo "simulation_s $plain_s $activity_s"
  } > "$report"
  cat "$report"
}

check() {
  local log=$1
  local name=$2
  local from=$3
  local to=$4
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    grep -E 'BENCH|%Error' "$log" | head -n 5
    echo "POWER SIM FAIL: $name did not pass on the netlist, see $log"
    exit 1
  fi
  if [ -z "$from" ] || [ -z "$to" ]; then
    echo "POWER SIM FAIL: $name gave no window figures"
    exit 1
  fi
  local cycles
  cycles=$(sed -n 's/^test .* in \([0-9]*\) cycles$/\1/p' "$log")
  if [ -z "$cycles" ] || [ "$cycles" -ge "$cycle_limit" ]; then
    echo "POWER SIM FAIL: $name ran ${cycles:-an unknown number of} cycles, the limit is $cycle_limit"
    exit 1
  fi
}

case ${1:-} in
  build)
    build "$2" "$3"
    ;;
  run)
    run "$2" "$3" "$4" "$5"
    ;;
  *)
    echo "usage: tests/power/run.sh build NETLIST OUT_DIR | run NAME SEED OUT_DIR REPORT"
    exit 2
    ;;
esac
