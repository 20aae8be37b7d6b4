#!/usr/bin/env bash
# ============================================================================
# flat_bad_input.sh  Flat timing must stop on bad inputs and misses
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
  if [ $status -eq 1 ] && tail -n 1 "$work/$name.log" | grep -q "^flat_timing: FAIL .*$pattern"; then
    echo "flat_bad_input: $name stopped as expected: $(tail -n 1 "$work/$name.log")"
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

# A small chip of a few registers a partition, timed with the top's own
# constraints. It passes in both modes at both corners; a slow top net out of
# u_lane2 misses setup, a late clock inside the lanes misses hold, and shift
# constraints that hold scan_en at 1 leave the gated lane registers without
# a clock edge.
expect_pass() {
  local name=$1
  shift
  env "$@" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && tail -n 1 "$work/$name.log" | grep -q "^flat_timing: PASS"; then
    echo "flat_bad_input: $name passed as expected: $(tail -n 1 "$work/$name.log")"
  else
    echo "flat_bad_input: $name FAILED, exit $status, log $work/$name.log"
    failures=$((failures + 1))
  fi
}

spef_failures=0
python3 tests/cases/flat_spef.py tests/cases/flat_top.v "$work/chip_top.spef" || spef_failures=1
python3 tests/cases/flat_spef.py tests/cases/flat_lane.v "$work/chip_lane.spef" || spef_failures=1
python3 tests/cases/flat_spef.py tests/cases/flat_decoder.v "$work/chip_decoder.spef" || spef_failures=1
python3 tests/cases/flat_spef.py tests/cases/flat_top.v "$work/chip_top_slow.spef" --load out2=70 || spef_failures=1
python3 tests/cases/flat_spef.py tests/cases/flat_lane.v "$work/chip_lane_late.spef" --load clk=30 || spef_failures=1
if [ $spef_failures -ne 0 ]; then
  echo "flat_bad_input: chip parasitics FAILED"
  failures=$((failures + 1))
fi

chip=(TOP_NETLIST=tests/cases/flat_top.v TOP_SPEF=$work/chip_top.spef
      LANE_NETLIST=tests/cases/flat_lane.v LANE_SPEF=$work/chip_lane.spef
      DECODER_NETLIST=tests/cases/flat_decoder.v DECODER_SPEF=$work/chip_decoder.spef)
for mode in func shift; do
  for corner in SS FF; do
    expect_pass "chip_${mode}_$corner" "${chip[@]}" FLAT_MODE=$mode FLAT_CORNER=$corner \
      TOP_SDC=constraints/vicosa_cmp_$mode.sdc FLAT_OUT=$work/chip_${mode}_$corner
  done
done
expect_failure chip_setup_miss  "func SS: setup -[0-9.]* ps on [0-9]* endpoints; setup -[0-9.]* ps through partition pins" \
  "${chip[@]}" TOP_SPEF=$work/chip_top_slow.spef FLAT_OUT=$work/chip_setup_miss
expect_failure chip_hold_miss   "func FF: hold -[0-9.]* ps on [0-9]* endpoints; hold -[0-9.]* ps through partition pins" \
  "${chip[@]}" LANE_SPEF=$work/chip_lane_late.spef FLAT_CORNER=FF FLAT_OUT=$work/chip_hold_miss
expect_failure chip_shift_hold  "shift FF: hold -[0-9.]* ps on [0-9]* endpoints; hold -[0-9.]* ps through partition pins" \
  "${chip[@]}" LANE_SPEF=$work/chip_lane_late.spef FLAT_MODE=shift FLAT_CORNER=FF \
  TOP_SDC=constraints/vicosa_cmp_shift.sdc FLAT_OUT=$work/chip_shift_hold
expect_failure chip_shift_held  "4 of 17 register clock pins without a clock edge" \
  "${chip[@]}" FLAT_MODE=shift TOP_SDC=tests/cases/flat_shift_held.sdc FLAT_OUT=$work/chip_shift_held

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
