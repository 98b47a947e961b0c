#!/usr/bin/env bash
set -euo pipefail

level=$1
results=$2
rounds=$3
shift 3
flow_dir=$(cd "$(dirname "$0")/.." && pwd)

# ROUNDS
# Each mode is timed, and repaired and routed where it misses, in a session of
# its own. The functional mode goes first, since its repair usually covers the
# shift mode's misses too, and round 0 times the shift mode on the routed
# database for the figures before. Rounds go on while one repairs, up to the
# bound, and a last round only times.
reports=${results/\/results\//\/reports\/}
rm -f "$results"/5_3_fillcell.spef "$results"/5_4_eco_* "$reports"/5_4_eco_*
input=5_3_fillcell
session() {
  "$@" run RUN_SCRIPT="$flow_dir/scripts/eco.tcl" RUN_LOG_NAME_STEM=eco_${round}_$mode \
    RAST_ECO_ROUND=$round RAST_ECO_MODE=$mode RAST_ECO_SDC="$flow_dir/constraints/${level}_$mode.sdc" \
    RAST_ECO_INPUT=$input RAST_ECO_OUTPUT=$output RAST_ECO_REPAIR=$repair
}
round=0
mode=shift
output=none
repair=0
session "$@"
for ((round = 1; round <= rounds + 1; round++)); do
  repaired=0
  repair=$((round <= rounds ? 1 : 0))
  for mode in func shift; do
    output=5_4_eco_${round}_$mode
    session "$@"
    if [[ -e $results/$output.odb ]]; then
      input=$output
      repaired=1
    fi
  done
  if ((repaired == 0)); then
    break
  fi
done

# RESULT
# The fill stage reads 5_route.odb, so the last database takes its place.
cp "$results/$input.odb" "$results/5_4_eco.odb.part"
mv "$results/5_4_eco.odb.part" "$results/5_4_eco.odb"
cp "$results/5_4_eco.odb" "$results/5_route.odb"
echo "eco: $level ends on $input"
