#!/usr/bin/env bash
# Usage: tools/run_bench.sh [verilator|poppy|xcheck] [test ...]
# BENCH_RTL_LIST, BENCH_TB_LIST and BENCH_OUT name another RTL list, bench list and output folder.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-verilator}
shift || true
period=0.7407
out=${BENCH_OUT:-build/tb}
mkdir -p "$out"

runs=(
  "+test=workload +seed=1"
  "+test=latency +seed=2"
  "+test=partial +seed=3"
  "+test=idle +seed=4"
  "+test=pattern +seed=5"
  "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
  "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
  "+test=axi +seed=8"
  "+test=framing +seed=9"
  "+test=first +seed=10"
  "+test=saturation +seed=12"
  "+test=spacing +seed=13"
)

# Runs named on the command line, by test name
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}"; do
    for name in "$@"; do
      case "$run" in
        "+test=$name "*) selected+=("$run") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi

sources=(-f "${BENCH_RTL_LIST:-rtl/files.f}" -f "${BENCH_TB_LIST:-tb/files.f}")
status=0

# The simulator's own closing lines start with "- "
check_log() {
  local log=$1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "^Error" -e "^ERROR" "$log"; then
    return 1
  fi
  return 0
}

case "$mode" in
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module openbill_icd_tb "${sources[@]}" -Mdir "$out/verilator" -j 4 --build-jobs 4 \
      > "$out/verilator_build.log" 2>&1 || { tail -n 30 "$out/verilator_build.log"; exit 1; }
    total=0
    for run in "${runs[@]}"; do
      name=$(echo "$run" | sed 's/+verilator[^ ]*//g; s/^+//; s/ +/,/g; s/ *$//')
      log="$out/$name.log"
      start=$(date +%s.%N)
      set +e
      # shellcheck disable=SC2086
      "$out/verilator/Vopenbill_icd_tb" $run +period_ns=$period > "$log" 2>&1
      set -e
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      if check_log "$log"; then verdict=PASS; else verdict=FAIL; status=1; fi
      printf "%-40s %s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    done
    printf "total %.2f s\n" "$total"
    ;;
  poppy)
    for run in "${runs[@]}"; do
      name=$(echo "$run" | sed 's/+verilator[^ ]*//g; s/^+//; s/ +/,/g; s/ *$//')
      log="$out/poppy_$name.log"
      set +e
      # shellcheck disable=SC2086
      poppy sim --timescale 1ns/1ps "${sources[@]}" --top openbill_icd_tb --threads 4 $run +period_ns=$period > "$log" 2>&1
      set -e
      if check_log "$log"; then verdict=PASS; else verdict=FAIL; status=1; fi
      printf "%-40s %s  %s\n" "$name" "$verdict" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    done
    ;;
  xcheck)
    # Four-state run from an unknown state through a first codeword that needs pass two
    log="$out/poppy_xcheck.log"
    set +e
    poppy sim --timescale 1ns/1ps "${sources[@]}" --top openbill_icd_tb --threads 4 +test=xcheck +seed=11 +period_ns=$period > "$log" 2>&1
    set -e
    if check_log "$log"; then verdict=PASS; else verdict=FAIL; status=1; fi
    printf "%-40s %s\n" "four-state test=xcheck" "$verdict"
    grep -m 1 '^BENCH FAIL' "$log" || true
    log="$out/poppy_random_start.log"
    set +e
    poppy sim --timescale 1ns/1ps "${sources[@]}" --top openbill_icd_tb --threads 4 --two-state=random:6 --two-state-module openbill_icd \
      +test=resets +seed=6 +period_ns=$period > "$log" 2>&1
    set -e
    if check_log "$log"; then verdict=PASS; else verdict=FAIL; status=1; fi
    printf "%-40s %s\n" "random start test=resets" "$verdict"
    ;;
  *)
    echo "unknown mode $mode" >&2
    exit 2
    ;;
esac
exit $status
