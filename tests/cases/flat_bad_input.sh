#!/usr/bin/env bash
# ============================================================================
# flat_bad_input.sh  Flat timing must stop on missing inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/flat/bad_input
rm -rf "$work"
mkdir -p "$work"
failures=0

# Empty placeholders stand in for the inputs, so that each case stops at
# the one input it replaces
for name in top.v top.spef lane.v lane.spef decoder.v decoder.spef; do
  : > "$work/$name"
done

export FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$work/out
export TOP_SDC=constraints/vicosa_cmp_func.sdc
export TOP_NETLIST=$work/top.v TOP_SPEF=$work/top.spef
export LANE_NETLIST=$work/lane.v LANE_SPEF=$work/lane.spef
export DECODER_NETLIST=$work/decoder.v DECODER_SPEF=$work/decoder.spef

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  env "$@" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "flat_timing: FAIL .*$pattern" "$work/$name.log"; then
    echo "flat_bad_input: $name stopped as expected: $(grep 'flat_timing: FAIL' "$work/$name.log")"
  else
    echo "flat_bad_input: $name FAILED, exit $status, log $work/$name.log"
    failures=$((failures + 1))
  fi
}

# A top whose partition has no netlist, read only by the link case
cat > "$work/top_only.v" <<'VERILOG'
module vicosa_cmp (clk);
  input clk;
  cmp_lane u_lane0 (.clk(clk));
endmodule
VERILOG

# Cases
expect_failure missing_spef    "DECODER_SPEF .* is missing" DECODER_SPEF=$work/absent.spef
expect_failure missing_netlist "LANE_NETLIST .* is missing" LANE_NETLIST=$work/absent.v
expect_failure missing_liberty "Liberty .* is missing"      FLOW_HOME=$work/no_flow
expect_failure unknown_corner  "FLAT_CORNER must be"        FLAT_CORNER=TT
expect_failure missing_module  "link of vicosa_cmp failed"  TOP_NETLIST=$work/top_only.v

if [ $failures -ne 0 ]; then
  echo "flat_bad_input: $failures cases FAILED"
  exit 1
fi
echo "flat_bad_input: all cases passed"
