#!/usr/bin/env bash
# Equivalence of a synthesized or layout netlist with the RTL, proved by eqcheck in build/equiv
# `prepare` writes the reference, the libraries and the synthesis stages that guide the proof;
# `check NETLIST NAME` proves one netlist and exits with eqcheck's status, 0 only on a proof.
set -euo pipefail
cd "$(dirname "$0")/.."

# eqcheck refuses a path through a symbolic link, and build is one
work=$(realpath -m "${EQUIV_DIR:-build/equiv}")
inputs=$work/in
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-900}

# Slow-corner libraries, as synthesis reads them
libraries() {
  local lib_dir=$PLATFORM_DIR/lib/NLDM
  local vt group found
  for vt in LVT RVT SLVT; do
    echo "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    for group in INVBUF SIMPLE AO OA; do
      found=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | head -n 1)
      echo "$found"
    done
  done
  for macro in fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32; do
    echo "$lib_dir/$macro.lib"
  done
}

prepare() {
  rm -rf "$inputs/lib" "$inputs/stages" "$inputs/reports"
  mkdir -p "$inputs/lib" "$inputs/reports" "$work/logs"

  # Run-time copies of the libraries, unpacked
  local lib lib_args=()
  for lib in $(libraries); do
    local copy=$inputs/lib/$(basename "$lib" .gz)
    case $lib in
      *.gz) gunzip -c "$lib" > "$copy" ;;
      *) cp "$lib" "$copy" ;;
    esac
    lib_args+=(--lib "$copy")
  done

  # Reference without the scan outputs
  local sources
  sources=$(sed -e 's|//.*||' -e 's|#.*||' "$RTL_FILE_LIST")
  gatesyn ref --top "$TOP" "${lib_args[@]}" --remove-port scan_out \
    -o "$inputs/reference.v" --findings "$inputs/reference.findings" $sources \
    > "$work/logs/reference.log" 2>&1 || { tail -n 20 "$work/logs/reference.log"; exit 1; }

  # Stages of the flow's synthesis, run again; its netlist should match the flow's
  EQUIV_STAGES_DIR=$inputs/stages NETLIST=$inputs/synth.v REPORT_DIR=$inputs/reports \
    gatesyn tools/synth_stages.tcl > "$work/logs/stages.log" 2>&1 || { tail -n 20 "$work/logs/stages.log"; exit 1; }
  if [ -f "$BUILD_DIR/synth/$TOP.v" ] && ! cmp -s "$inputs/synth.v" "$BUILD_DIR/synth/$TOP.v"; then
    echo "note: the synthesis run for the stages gave another netlist than the flow's; the hints may guide less"
  fi
}

check() {
  local netlist=$1
  local name=$2
  local copy=$inputs/$name.noscan.v
  local job=$work/$name.yaml
  mkdir -p "$inputs" "$work/logs"
  if [ ! -s "$netlist" ] || [ ! -s "$inputs/reference.v" ]; then
    echo "equivalence: missing $netlist or the reference; run prepare first"
    exit 5
  fi

  # The netlist without the scan outputs, whose port turns into a wire. The layout's writer
  # puts the port alone on its line, gatesyn's ends the port list with it.
  local ports
  ports=$(grep -c -E '^ *scan_out,$|, scan_out\);$|^ *output \[15:0\] scan_out;$' "$netlist" || true)
  if [ "$ports" -ne 2 ]; then
    echo "equivalence: scan_out is not where either netlist writer puts it in $netlist"
    exit 5
  fi
  sed -e '/^ *scan_out,$/d' -e 's/, scan_out);$/);/' \
    -e 's/^\( *\)output \[15:0\] scan_out;$/\1wire [15:0] scan_out;/' "$netlist" > "$copy"

  local lib_list
  lib_list=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
  # golden_x dont_care: the reference findings name reads past the ends of two arrays
  cat > "$job" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$name.noscan.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: '$name.json'
log_file: 'logs/$name.log'
trace_vcd: '$name.vcd'
threads: $threads
budget_wall_s: $wall
JOB

  local start=$SECONDS
  local status=0
  (cd "$work" && eqcheck --config "$name.yaml" > "logs/$name.out" 2>&1) || status=$?
  echo "equivalence $name: exit $status in $((SECONDS - start)) s"
  grep -E 'Verdict' "$work/logs/$name.out" | tail -n 1 || tail -n 20 "$work/logs/$name.out"
  return $status
}

case ${1:-} in
  prepare) prepare ;;
  check) check "$2" "$3" ;;
  *) echo "usage: tools/equivalence.sh prepare | check NETLIST NAME"; exit 5 ;;
esac
