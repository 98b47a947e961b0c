#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FLOW_WORK:-$root/build/flow/ci}
logs=$work/logs/asap7/rast_tile/base
flow=(make --no-print-directory -f "$root/flow/flow.mk" FLOW_WORK="$work")

# TILE THROUGH DETAILED PLACEMENT, FROM A CLEAN BUILD
# The supply and constraint checks read the global placement, the floorplan
# and scan target check the legal placement. The target check exits non-zero
# on any miss, so it is judged from its log below.
rm -rf "$work"
"${flow[@]}" flow-tile-place
"${flow[@]}" flow-tile-ci-checks
"${flow[@]}" flow-tile-check || true

# LOGS
# Every stage up to detailed placement must have left its log.
failed=0
for stage in 1_1_yosys_canonicalize 1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro \
  2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp ci_checks check_floorplan; do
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

# FLOORPLAN AND SCAN TARGETS
# Every target must pass but the chain length, which signoff/pending lists as
# tile_scan_chains. Each group of targets must have been checked.
floorplan=$logs/check_floorplan.log
if [[ -s $floorplan ]]; then
  if ! grep -qE "^check_floorplan: (all passed|[0-9]+ failed)$" "$floorplan"; then
    echo "CI FAIL: the floorplan check did not finish"
    failed=1
  fi
  for group in "routing layers" "supply pins" scan utilization outline pins keep-outs; do
    if ! grep -qE "^(pass|FAIL): $group: " "$floorplan"; then
      echo "CI FAIL: the floorplan check has no line on $group"
      failed=1
    fi
  done
  chain_row=$(grep -c "^tile_scan_chains " "$root/signoff/pending" || true)
  while IFS= read -r line; do
    if [[ $line =~ ^FAIL:\ scan:\ chain\ [0-9]+\ has\ [0-9]+\ flops,\ at\ most\ [0-9]+$ ]] && (( chain_row == 1 )); then
      echo "pending (tile_scan_chains): ${line#FAIL: }"
    else
      echo "CI FAIL: floorplan target: ${line#FAIL: }"
      failed=1
    fi
  done < <(grep "^FAIL: " "$floorplan")
  grep "^pass: " "$floorplan" | sed 's/^pass: /floorplan target met: /'
fi

if (( failed )); then
  echo "flow ci: FAIL"
  exit 1
fi
echo "flow ci: the placed rast_tile passed its checks and its floorplan and scan targets"
