#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

simulator=two-state
rtl=rtl
build=build/unit
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=four-state ;;
    --rtl) rtl=$2; shift ;;
    --build) build=$2; shift ;;
    -*) echo "usage: run_unit.sh [--four-state] [--rtl DIR] [--build DIR] [BENCH...]"; exit 2 ;;
    *) selected+=("$1") ;;
  esac
  shift
done
out=$build/$simulator
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$out/logs"
passed=0
failed=0

report() {
  local verdict=$1 name=$2 seconds=$3 detail=$4
  printf '%s %-26s %6.1f s %s\n' "$verdict" "$name" "$seconds" "$detail"
  if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# A run passes on exit 0 with a BENCH PASS line and no BENCH FAIL line
judge() {
  local name=$1 status=$2 log=$3 seconds=$4
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    report PASS "$name" "$seconds" "$(grep -B 1 -m 1 '^BENCH PASS$' "$log" | head -1)"
  else
    report FAIL "$name" "$seconds" "(exit $status) $log"
    grep -i -m 5 'fail\|error' "$log" | sed 's/^/     /'
  fi
}

# bench NAME TOP PARAMETERS "UNITS" RUN...
# UNITS name files in the RTL folder. Every bench also gets the SRAM model and the kit's cell models.
bench() {
  local name=$1 top=$2 parameters=$3 units=$4
  shift 4
  local runs=("$@")
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then return; fi
  local sources=() options=() unit start status seconds run run_name log
  for unit in $units; do sources+=("$rtl/$unit.sv"); done
  sources+=(sim/fakeram_256x64.sv "tests/unit/$top.sv")
  for parameter in $parameters; do options+=(-G"$parameter"); done
  for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
      report FAIL "$name" 0 "missing source $file"
      return
    fi
  done
  [ ${#runs[@]} -gt 0 ] || runs=("")

  # BUILD
  # The benches run for seconds, so the model is compiled without optimisation, which saves most of the build time
  if [ $simulator = two-state ]; then
    start=$(date +%s.%N)
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      "${options[@]}" "$kit_cells" "${sources[@]}" --Mdir "$out/$name" -o bench \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$out/logs/$name.build.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ $status -ne 0 ]; then
      report FAIL "$name build" "$seconds" "(exit $status) $out/logs/$name.build.log"
      tail -5 "$out/logs/$name.build.log" | sed 's/^/     /'
      return
    fi
  fi

  # RUNS
  for run in "${runs[@]}"; do
    run_name=$name${run:+ $run}
    log="$out/logs/$(echo "$run_name" | tr -c 'A-Za-z0-9=_\n-' '_').log"
    start=$(date +%s.%N)
    if [ $simulator = two-state ]; then
      timeout 600 "$out/$name/bench" $run > "$log" 2>&1
    else
      # The wrapper adds the kit's cell models as libraries
      timeout 600 tools/simulate.sh "$out/$name" "$top" "${options[@]}" "${sources[@]}" $run > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    judge "$run_name" $status "$log" "$seconds"
  done
}

# LANE VECTORS
if ! python3 tests/unit/lane_vectors.py --out "$build/lane" > "$out/logs/lane_vectors.log" 2>&1; then
  report FAIL "lane vectors" 0 "$out/logs/lane_vectors.log"
fi

# TOP VECTORS
if ! python3 tests/unit/top_vectors.py --out "$build/top" > "$out/logs/top_vectors.log" 2>&1; then
  report FAIL "top vectors" 0 "$out/logs/top_vectors.log"
fi

# BENCHES
bench lane cbe_lane_tb "" \
  "cbe_clock_gate cbe_lane_level cbe_lane_run cbe_lane_token cbe_lane_zeros cbe_lane" \
  "+vectors=$build/lane"
bench input cbe_input_tb "" "cbe_clock_gate cbe_input" \
  +test=backtoback +test=errors +test=qp +test=stalls
bench input_lanes3 cbe_input_tb "LANES=3" "cbe_clock_gate cbe_input" \
  +test=backtoback +test=errors +test=qp +test=stalls
bench input_skid cbe_input_tb "" "cbe_clock_gate cbe_input" +test=skid
bench input_skid_lanes3 cbe_input_tb "LANES=3" "cbe_clock_gate cbe_input" +test=skid
bench store cbe_store_tb "" "cbe_clock_gate cbe_sram_256x64 cbe_input cbe_store" \
  +test=backtoback +test=rate +test=stalls +test=errors +test=bist
bench decide cbe_decide_tb "" "cbe_clock_gate cbe_sram_256x64 cbe_nc cbe_decide"
bench regs cbe_regs_tb "" "cbe_clock_gate cbe_sync cbe_regs"
bench mbist cbe_mbist_tb "" "cbe_clock_gate cbe_sram_256x64 cbe_mbist"

# The whole block, with the units of the design's file list
top_units=$(python3 -c 'import json; print(" ".join(f[4:-3] for f in json.load(open("design.json"))["files"]))')
top_runs=()
for case in qp_coded qp_intra16 qp_flag; do
  top_runs+=("+case=$case +vectors=$build/top")
done
for case in order_window faults1 faults2; do
  top_runs+=("+case=$case +window +vectors=$build/top")
done
bench top cbe_top_tb "" "$top_units" "${top_runs[@]}"
bench top_lanes3 cbe_top_tb "LANES=3" "$top_units" "${top_runs[@]}"

echo "unit benches, $simulator simulator"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
