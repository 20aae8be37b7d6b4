#!/usr/bin/env bash
# ============================================================================
# scan_en_bad_input.sh  Scan shift bench must catch a dropped scan_en
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/flat/scan_en_bad_input
rm -rf "$work"
mkdir -p "$work"
netlist=tests/cases/scan_lane.v
failures=0

# Held at 1 through the shift
bash scripts/scan_shift.sh -n "$netlist" -o "$work/held" "$netlist" > "$work/held.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^cmp_lane scan_en held at 1" "$work/held.log"; then
  echo "scan_en_bad_input: held passed: $(grep '^cmp_lane scan_en' "$work/held.log")"
else
  echo "scan_en_bad_input: held FAILED, exit $status, log $work/held.log"
  failures=$((failures + 1))
fi

# Dropped for shift edge 40
bash scripts/scan_shift.sh -n "$netlist" -o "$work/dropped" -d 40 "$netlist" > "$work/dropped.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^cmp_lane scan_en FAIL not held at 1 before shift edge 40" "$work/dropped.log"; then
  echo "scan_en_bad_input: dropped stopped as expected: $(grep '^cmp_lane scan_en' "$work/dropped.log")"
else
  echo "scan_en_bad_input: dropped FAILED, exit $status, log $work/dropped.log"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "scan_en_bad_input: $failures cases FAILED"
  exit 1
fi
echo "scan_en_bad_input: all cases passed"
