#!/usr/bin/env bash
# Usage: tools/run_collision_case.sh apart|same|never_idle
# Runs the register-file collision bench in Verilator and in Poppy. BENCH_OUT names the output folder, and
# BENCH_TB_LIST a bench list whose folder holds the models (a patched copy of tb/).
set -euo pipefail
cd "$(dirname "$0")/.."

case_name=${1:?apart, same or never_idle}
out=${BENCH_OUT:-build/cases/regfile_collision}
tb=$(dirname "${BENCH_TB_LIST:-tb/files.f}")
mkdir -p "$out"

sources=("$tb"/macros/fakeregfile_32x46.sv "$tb"/cells/ICGx2_ASAP7_75t_R.sv tests/cases/regfile_collision_tb.sv)
plusargs=()
case "$case_name" in
  same) plusargs=(+same_address) ;;
  never_idle) plusargs=(+never_idle) ;;
esac
status=0

# A run passes on its own exit status and a last line of BENCH PASS, the simulator's closing lines aside
verdict() {
  local simulator=$1
  local exit_status=$2
  local log=$3
  local result=PASS
  if [ "$exit_status" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] \
    || grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" "$log"; then
    result=FAIL
    status=1
  fi
  printf "%-10s %s  %s\n" "$simulator" "$result" "$(grep -m 1 '^BENCH FAIL' "$log" || true)"
}

log="$out/verilator_$case_name.log"
run_status=0
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module regfile_collision_tb \
  "${sources[@]}" -Mdir "$out/verilator" -j 4 --build-jobs 4 > "$out/verilator_build.log" 2>&1 \
  || { tail -n 30 "$out/verilator_build.log"; exit 2; }
"$out/verilator/Vregfile_collision_tb" "${plusargs[@]}" > "$log" 2>&1 || run_status=$?
verdict verilator "$run_status" "$log"

log="$out/poppy_$case_name.log"
run_status=0
poppy sim --timescale 1ns/1ps "${sources[@]}" --top regfile_collision_tb --threads 4 "${plusargs[@]}" > "$log" 2>&1 \
  || run_status=$?
verdict poppy "$run_status" "$log"

exit $status
