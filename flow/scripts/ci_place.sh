#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FLOW_WORK:-$root/build/flow/ci}
logs=$work/logs/asap7/rast_tile/base
flow=(make --no-print-directory -f "$root/flow/flow.mk" FLOW_WORK="$work")

# TILE THROUGH GLOBAL PLACEMENT, FROM A CLEAN BUILD
rm -rf "$work"
"${flow[@]}" flow-tile-global-place
"${flow[@]}" flow-tile-ci-checks

# LOGS
# Every stage up to global placement must have left its log.
failed=0
for stage in 1_1_yosys_canonicalize 1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro \
  2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp ci_checks; do
  if [[ ! -s $logs/$stage.log ]]; then
    echo "CI FAIL: no log of $stage"
    failed=1
  fi
done

# FINDINGS
# A constraint that matches nothing is an STA warning as the constraints are
# read, an unconstrained endpoint or port a check_setup warning.
checks=$logs/ci_checks.log
if [[ -s $checks ]]; then
  grep -E "CI FAIL|\[WARNING STA-03[0-9]{2}\]|no valid objects|^Warning: There (is|are) " "$checks" && failed=1
  grep -q "^supplies: " "$checks" || { echo "CI FAIL: the supply check did not run"; failed=1; }
  grep -q "^macros: " "$checks" || { echo "CI FAIL: the macro check did not run"; failed=1; }
fi

if (( failed )); then
  echo "flow ci: FAIL"
  exit 1
fi
echo "flow ci: global placement of rast_tile passed its checks"
