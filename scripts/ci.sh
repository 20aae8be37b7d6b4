#!/usr/bin/env bash
# ============================================================================
# ci.sh  Sign-off subset, placement and early checks for CI
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED, last lines of $out/$name.log:"
  fi
  tail -n 25 "$out/$name.log"
}

# Function checks per level, side by side with the flow below
for level in cmp_lane cmp_decoder vicosa_cmp; do
  (
    signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,coverage,mutants \
      --out "$out/signoff-$level" >"$out/function-$level.log" 2>&1
    echo $? >"$out/function-$level.rc"
  ) &
done

# Lane through placement, then the placed-design checks
lane=build/flow/cmp_lane/results/asap7/cmp_lane/base
step place-cmp_lane make place-cmp_lane
step placed-cmp_lane make check-placed-cmp_lane
step floorplan-cmp_lane make check-floorplan-cmp_lane

# Own checks: four-state reset and scan shift through the lane's chains
step reset-simulation bash scripts/reset_sim.sh
step scan-shift-cmp_lane bash scripts/scan_shift.sh "$lane/3_place.odb"

# Flat timing and the budget revision stop on inputs they can't use
step flat-bad-input make flat-test

# Early constraint checks on every level
step early-cmp_lane signoff run signoff/cmp_lane.toml -j 4 --early "$lane/3_3_place_gp.odb" \
  --out "$out/early-cmp_lane"
step synth-cmp_decoder make synth-cmp_decoder
step early-cmp_decoder signoff run signoff/cmp_decoder.toml -j 4 \
  --early build/flow/cmp_decoder/results/asap7/cmp_decoder/base/1_2_yosys.v --out "$out/early-cmp_decoder"
step synth-vicosa_cmp make synth-vicosa_cmp
step early-vicosa_cmp signoff run signoff/vicosa_cmp.toml -j 4 \
  --early build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/base/1_2_yosys.v --out "$out/early-vicosa_cmp"

# Function verdicts
wait
for level in cmp_lane cmp_decoder vicosa_cmp; do
  step "verdict-$level" grep -qx 0 "$out/function-$level.rc"
  tail -n 25 "$out/function-$level.log"
done

echo "ci:${failures:- no} failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
