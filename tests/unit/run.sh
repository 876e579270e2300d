#!/usr/bin/env bash
# Builds and runs the pass-two unit testbenches and the syndrome unit's bench in Verilator.
# Usage: tests/unit/run.sh [bench ...]   (default: all benches)
# UNIT_BUILD_DIR sets the build folder (default build/passtwo under the repository); the flow's
# BUILD_DIR, which make exports, is not read.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/passtwo}
seed=${SEED:-1}
jobs=${JOBS:-4}

declare -A sources
sources[icd_detector_tb]="rtl/icd_detector.sv"
sources[icd_redetect_tb]="rtl/icd_detector.sv rtl/icd_redetect.sv"
sources[icd_mapper_tb]="rtl/icd_mapper.sv rtl/icd_rf_64x64.sv tb/macros/fakeregfile_64x64.sv"
sources[icd_canceller_tb]="rtl/icd_canceller.sv rtl/icd_canceller_tap.sv rtl/icd_canceller_echo.sv
  rtl/icd_booth_recoder.sv rtl/icd_compressor.sv rtl/icd_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_R.sv
  rtl/icd_tx_capture.sv rtl/icd_sram_256x32.sv tb/macros/fakeram7_256x32.sv"
sources[icd_syndrome_tb]="rtl/icd_code_pkg.sv rtl/icd_decoder_pkg.sv tests/unit/icd_code_model_pkg.sv rtl/icd_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_R.sv
  rtl/icd_syndrome.sv"
block="$(cat "$root/rtl/files.f") tb/macros/fakeram7_256x32.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_32x46.sv
  tb/macros/fakeregfile_64x64.sv tb/cells/ICGx2_ASAP7_75t_R.sv tests/unit/icd_code_model_pkg.sv"
sources[openbill_icd_resets_tb]=$block
sources[openbill_icd_smoke_tb]=$block

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(icd_detector_tb icd_redetect_tb icd_mapper_tb icd_canceller_tb icd_syndrome_tb openbill_icd_resets_tb openbill_icd_smoke_tb)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
  work=$build/$bench
  mkdir -p "$work"
  files=("$root/tests/unit/$bench.sv")
  for f in ${sources[$bench]}; do
    files+=("$root/$f")
  done
  log=$work/run.log
  if verilator --binary --timing -Wall -Wno-fatal -j "$jobs" --top-module "$bench" \
       -Mdir "$work/obj" "${files[@]}" > "$work/build.log" 2>&1 \
     && [ -z "${BUILD_ONLY:-}" ] && "$work/obj/V$bench" +verilator+seed+"$seed" > "$log" 2>&1 \
     && grep -q "^PASS $bench" "$log" && ! grep -q "%Error" "$log"; then
    grep -v '^-\|^\[' "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $work)"
    tail -n 20 "$work/build.log" "$log" 2>/dev/null | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
