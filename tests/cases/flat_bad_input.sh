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

# The budget revision stops on pin files that it can't use
expect_rebudget_failure() {
  local name=$1 pattern=$2
  shift 2
  python3 scripts/rebudget.py --run bad_input --sdc "$work/budget.sdc" --toml "$work/budget.toml" \
    "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "rebudget: FAIL .*$pattern" "$work/$name.log"; then
    echo "flat_bad_input: $name stopped as expected: $(grep 'rebudget: FAIL' "$work/$name.log")"
  else
    echo "flat_bad_input: $name FAILED, exit $status, log $work/$name.log"
    failures=$((failures + 1))
  fi
}
header=$(printf 'instance\tport\tdirection\tclock\tarrival\trequired\tslack')
pins() {
  echo "$header"
  for lane in "$@"; do
    printf '%s\tin_valid\tinput\t300.0\t650.0\t1000.0\t350.0\n' "$lane"
  done
}
pins u_lane0 u_lane1 u_lane2 u_lane3 > "$work/pins_good.tsv"
pins u_lane0 u_lane1 u_lane2 > "$work/pins_three.tsv"
{ pins u_lane0 u_lane1 u_lane2 u_lane3; printf 'u_lane0\tin_tag[0]\tinput\n'; } > "$work/pins_short.tsv"
echo "$header" > "$work/pins_empty.tsv"
expect_rebudget_failure rebudget_missing "absent.tsv is missing" \
  --setup "$work/absent.tsv" --hold "$work/pins_good.tsv"
expect_rebudget_failure rebudget_empty   "holds no pins" \
  --setup "$work/pins_good.tsv" --hold "$work/pins_empty.tsv"
expect_rebudget_failure rebudget_lane    "has no pins of u_lane3" \
  --setup "$work/pins_three.tsv" --hold "$work/pins_good.tsv"
expect_rebudget_failure rebudget_line    "unparsed line" \
  --setup "$work/pins_short.tsv" --hold "$work/pins_good.tsv"

# The top ECO's parasitics filter drops the named nets and stops on a net
# that the file does not hold
printf '*SPEF "ieee 1481-1999"\n*NAME_MAP\n*1 a\\[0\\]\n*2 b\n\n*D_NET *1 0.1\n*END\n\n*D_NET *2 0.2\n*END\n' \
  > "$work/filter.spef"
echo 'a[0]' > "$work/filter_good.txt"
echo 'c' > "$work/filter_bad.txt"
if python3 flow/vicosa_cmp/spef_drop_nets.py "$work/filter.spef" "$work/filter_good.txt" \
     "$work/filter_good.spef" > "$work/filter_good.log" 2>&1 &&
   ! grep -q 'D_NET \*1 ' "$work/filter_good.spef" && grep -q 'D_NET \*2 ' "$work/filter_good.spef"; then
  echo "flat_bad_input: spef_filter dropped the named net"
else
  echo "flat_bad_input: spef_filter FAILED on a good list, log $work/filter_good.log"
  failures=$((failures + 1))
fi
python3 flow/vicosa_cmp/spef_drop_nets.py "$work/filter.spef" "$work/filter_bad.txt" \
  "$work/filter_bad.spef" > "$work/filter_bad.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "1 nets not in" "$work/filter_bad.log"; then
  echo "flat_bad_input: spef_filter stopped as expected: $(cat "$work/filter_bad.log")"
else
  echo "flat_bad_input: spef_filter FAILED, exit $status, log $work/filter_bad.log"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "flat_bad_input: $failures cases FAILED"
  exit 1
fi
echo "flat_bad_input: all cases passed"
