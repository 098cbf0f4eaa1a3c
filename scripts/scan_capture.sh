#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
usage="usage: scan_capture.sh DESIGN VIEW GRADE BUILD [--chains FILE] [--patterns FILE] [--seed N] [--count N]
       [--swap CHAIN:POSITION:POSITION] [--reset-pulse PATTERN] [--simulators 'fourstate verilator']"
[ $# -ge 4 ] || { echo "$usage"; exit 2; }
design=$1
view=$2
grade=$3
build=$4
shift 4
chains=""
patterns=""
seed=1
count=64
limit=()
swap=""
reset_pulse=""
simulators="fourstate verilator"
while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=$2 ;;
    --patterns) patterns=$2 ;;
    --seed) seed=$2 ;;
    --count) count=$2; limit=(--limit "$2") ;;
    --swap) swap=$2 ;;
    --reset-pulse) reset_pulse=$2 ;;
    --simulators) simulators=$2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift 2
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
name="scan_capture $view $grade"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

seconds() {
  echo "$(date +%s.%N) - $1" | bc | xargs printf '%.0f'
}

[ -f "$design" ] || fail "no design $design"
rm -rf "$build"
mkdir -p "$build"

# NETLIST
netlist=$design
if [[ $design == *.def ]]; then
  netlist=$build/netlist.v
  DEF_FILE=$design NETLIST_FILE=$netlist openroad -exit -no_splash scripts/write_netlist.tcl \
    > "$build/netlist.log" 2>&1 || fail "no netlist written from $design, see $build/netlist.log"
fi

# CHAIN FILE
if [ -z "$chains" ]; then
  mkdir -p "$build/views"
  SCAN_DESIGN=$netlist SCAN_VIEW=$view SCAN_OUT=$build/views openroad -exit -no_splash -threads 4 \
    scripts/scan_views.tcl > "$build/views.log" 2>&1 || fail "no chain file written, see $build/views.log"
  chains=$build/views/$view.scan_chains
fi
[ -f "$chains" ] || fail "no chain file $chains"
if [ -n "$swap" ]; then
  python3 scripts/scan_capture.py swap --chains "$chains" --cells "$swap" -o "$build/swapped.scan_chains" \
    || fail "no swapped chain file"
  chains=$build/swapped.scan_chains
  name="$name, cells $swap swapped"
fi

# PATTERNS
if [ -z "$patterns" ]; then
  patterns=$build/patterns.txt
  extra=()
  [ -z "$reset_pulse" ] || extra=(--reset-pulse "$reset_pulse")
  python3 scripts/scan_capture.py random --chains "$chains" --netlist "$netlist" --seed "$seed" --count "$count" \
    "${extra[@]}" -o "$patterns" || fail "no patterns written"
fi
[ -f "$patterns" ] || fail "no pattern file $patterns"

# Each run must report every chain and every pattern, and end with its verdict
verdict() {
  local simulator=$1 log=$2 status=$3 took=$4
  local chains_seen patterns_seen
  chains_seen=$(grep -c '^CHAIN ' "$log")
  patterns_seen=$(grep -c '^PATTERN ' "$log")
  awk -v simulator="$simulator" '
    /^CHAIN / { printf "  %s chain %s: %s bits compared (%s changed by capture), %s masked, %s mismatches; against the pattern file %s compared, %s mismatches\n", simulator, $2, $6, $16, $8, $10, $12, $14 }
    /^PATTERN / { total++; if ($6 == 0) good++; else bad = bad " " $2 }
    /^OUTPUTS / { printf "  %s outputs: %s compared, %s masked, %s mismatches\n", simulator, $3, $5, $7 }
    /^RESETS / { printf "  %s resets low in capture: %s\n", simulator, $3 }
    END { printf "  %s patterns: %d of %d pass%s\n", simulator, good, total, bad == "" ? "" : ", failing:" bad }' "$log"
  grep -m 5 '^MISMATCH\|reset low\|%Error\|error:' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && grep -q '^SCAN PASS' "$log" && [ "$chains_seen" -eq 8 ] && [ "$patterns_seen" -gt 0 ]; then
    echo "PASS $name ($simulator, $took s): $(grep -m1 '^SCAN PASS' "$log" | sed 's/^SCAN PASS: //')"
    return 0
  fi
  echo "FAIL $name ($simulator, $took s): exit $status, $(grep -m1 '^SCAN ' "$log" || echo 'no verdict'), see $log"
  return 1
}

failed=0

# FOUR-STATE RUN
reference=$build/reference.txt
if [[ " $simulators " == *" fourstate "* ]]; then
  python3 scripts/scan_capture.py bench --chains "$chains" --netlist "$netlist" --patterns "$patterns" \
    --grade "$grade" "${limit[@]}" -o "$build/fourstate/data" || fail "no bench data"
  start=$(date +%s.%N)
  timeout 3600 tools/simulate.sh "$build/fourstate/sim" scan_capture_tb -I "$build/fourstate/data" \
    tests/scan/scan_capture_tb.sv sim/fakeram_256x64.sv "$netlist" "$build/fourstate/data/reference_netlist.v" \
    +data="$build/fourstate/data" +reference="$reference" > "$build/fourstate.log" 2>&1
  status=$?
  verdict fourstate "$build/fourstate.log" $status "$(seconds "$start")" || failed=1
fi

# TWO-STATE RUN
# Verilator has no unknown value, so the bits to mask are those that the four-state run left unknown, and its
# reference states are compared as well. Without a four-state run the pattern file must hold the unloads. The
# sequential cells are the bench's own two-state models, and the kit's combinational models are kept.
if [[ " $simulators " == *" verilator "* ]]; then
  expected=$patterns
  [ -f "$reference" ] && expected=$reference
  python3 scripts/scan_capture.py bench --chains "$chains" --netlist "$netlist" --patterns "$expected" \
    --grade "$grade" "${limit[@]}" -o "$build/verilator/data" || fail "no bench data for the two-state run"
  grep -q 'HAS_EXPECTED = 1' "$build/verilator/data/scan_capture.svh" \
    || fail "the two-state run needs unloads with X in $expected"
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$build/verilator/cells"
  cells=()
  for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$kit/empty.v"; do
    cells+=("$file")
    for flavour in L SL; do
      copy="$build/verilator/cells/$(basename "$file" .v)_$flavour.v"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
      cells+=("$copy")
    done
  done
  start=$(date +%s.%N)
  if timeout 3600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -DTWO_STATE --x-assign unique --x-initial unique --top-module scan_capture_tb \
       -I"$build/verilator/data" tests/scan/scan_capture_tb.sv tests/scan/scan_cells.v sim/fakeram_256x64.sv \
       "$netlist" "$build/verilator/data/reference_netlist.v" \
       $(printf -- '-v %s ' "${cells[@]}") --Mdir "$build/verilator/obj" -o scan_capture_tb \
       > "$build/verilator_build.log" 2>&1; then
    built=$(seconds "$start")
    start=$(date +%s.%N)
    timeout 3600 "$build/verilator/obj/scan_capture_tb" +data="$build/verilator/data" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/verilator.log" 2>&1
    status=$?
    echo "  verilator build $built s"
    verdict verilator "$build/verilator.log" $status "$(seconds "$start")" || failed=1
  else
    tail -20 "$build/verilator_build.log"
    echo "FAIL $name (verilator): build failed, see $build/verilator_build.log"
    failed=1
  fi
fi

[ $failed -eq 0 ]
