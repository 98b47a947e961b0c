#!/bin/sh
# Runs a check into its log, then shows the log's verdict lines, or its tail
# when the check fails.
log=$1
shift
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  grep -E '^(pass|FAIL|note|link|parasitics|slack|crossing|hold|vt mix|tile utilization|floorplan|flat timing|extract|reference)' "$log" || true
  exit 0
fi
tail -n 30 "$log"
echo "FAILED: $* (log $log)"
exit 1
