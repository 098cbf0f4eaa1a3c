#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
design=${1:?design netlist or DEF}
view=${2:?view name}
out=${3:?views folder}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FAIL scan views $view: $*"
  exit 1
}

[ -f "$design" ] || fail "no design $design"
mkdir -p "$out/logs"

# WRITE
SCAN_DESIGN=$design SCAN_VIEW=$view SCAN_OUT=$out openroad -exit -no_splash -threads 4 scripts/scan_views.tcl \
  > "$out/logs/scan_views.log" 2>&1 || fail "not written, see $out/logs/scan_views.log"

# READ BACK
# The read-back traces the netlist again on its own, so a DEF is written out as a netlist first
netlist=$design
if [[ $design == *.def ]]; then
  netlist=$out/logs/scan_netlist.v
  DEF_FILE=$design NETLIST_FILE=$netlist openroad -exit -no_splash scripts/write_netlist.tcl \
    > "$out/logs/scan_netlist.log" 2>&1 || fail "no netlist written from $design"
fi
stils=("$out/${view}"_*.stil)
python3 scripts/scan_views_check.py --netlist "$netlist" --chains "$out/$view.scan_chains" --stil "${stils[@]}" \
  > "$out/logs/scan_views_check.log" 2>&1
status=$?
grep '^FAIL' "$out/logs/scan_views_check.log"
tail -1 "$out/logs/scan_views_check.log"
exit $status
