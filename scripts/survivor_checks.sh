#!/usr/bin/env bash
# ============================================================================
# survivor_checks.sh  Equivalence checks of the surviving lane mutants
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/own_checks/survivors
mkdir -p "$out"
failed=0

# ----------------------------------------------------------------------------
# Pack network with class bit 3 forced
# ----------------------------------------------------------------------------

if ! verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     --top-module pack_classes_tb --Mdir "$out/pack_obj" -o pack_classes \
     tests/cases/ICGx1_ASAP7_75t_L.sv rtl/common/cmp_clock_gate.sv rtl/lane/lane_pack.sv \
     tests/cases/pack_classes_tb.sv >"$out/pack_build.log" 2>&1; then
  echo "pack_classes FAIL Verilator cannot build the bench"
  failed=$((failed + 1))
else
  "$out/pack_obj/pack_classes" +forced_value=1 >"$out/pack_stuck1.log" 2>&1
  grep "^pack_classes:" "$out/pack_stuck1.log"
  if grep -q "^pack_classes: passed" "$out/pack_stuck1.log"; then
    echo "pack_classes stuck at 1 ok"
  else
    echo "pack_classes stuck at 1 FAIL"
    failed=$((failed + 1))
  fi

  # Stuck at 0 narrows word 1 and must show
  "$out/pack_obj/pack_classes" +forced_value=0 >"$out/pack_stuck0.log" 2>&1
  grep "^pack_classes:" "$out/pack_stuck0.log"
  if grep -q "^pack_classes: FAILED" "$out/pack_stuck0.log"; then
    echo "pack_classes stuck at 0 caught, ok"
  else
    echo "pack_classes stuck at 0 not caught, FAIL"
    failed=$((failed + 1))
  fi
fi

# ----------------------------------------------------------------------------
# Code buffer load against rows in the code stage
# ----------------------------------------------------------------------------

rm -rf "$out/code_load_proof" "$out/code_load_any_row"
sby -f tests/cases/code_load.sby -d "$out/code_load_proof" proof >"$out/code_load_proof.log" 2>&1
if grep -q "DONE (PASS" "$out/code_load_proof.log"; then
  echo "code_load proof ok"
else
  grep -E "summary|ERROR" "$out/code_load_proof.log" | tail -n 5
  echo "code_load proof FAIL"
  failed=$((failed + 1))
fi

sby -f tests/cases/code_load.sby -d "$out/code_load_any_row" any_row >"$out/code_load_any_row.log" 2>&1
if grep -q "DONE (FAIL" "$out/code_load_any_row.log"; then
  echo "code_load any_row fails as it must, ok"
else
  grep -E "summary|ERROR" "$out/code_load_any_row.log" | tail -n 5
  echo "code_load any_row did not fail, FAIL"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ]
