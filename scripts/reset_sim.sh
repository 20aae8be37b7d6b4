#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh  Four-state reset check of every level in Icarus
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
usage="usage: scripts/reset_sim.sh [-r reset_cycles] [-o override_dir] [level ...]"
reset_cycles=""
override=""
while getopts "r:o:h" option; do
  case $option in
    r) reset_cycles=$OPTARG ;;
    o) override=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
levels=${*:-cmp_lane cmp_decoder vicosa_cmp}
out=build/own_checks/reset_sim
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A file in the override folder replaces the RTL file of the same name, so a
# modified copy can be simulated without touching rtl/.
sources=()
for file in rtl/common/cmp_pkg.sv $(ls rtl/common/*.sv | grep -v cmp_pkg.sv) \
            rtl/lane/*.sv rtl/decoder/*.sv rtl/top/*.sv; do
  if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
    file=$override/$(basename "$file")
  fi
  sources+=("$file")
done
sources+=(model/fakeregfile_128x64.sv tests/cases/ICGx1_ASAP7_75t_L.sv tests/cases/reset_x_tb.sv)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

failed=0
for level in $levels; do
  case $level in
    cmp_lane)    index=0 ;;
    cmp_decoder) index=1 ;;
    vicosa_cmp)  index=2 ;;
    *) echo "$level unknown level"; failed=$((failed + 1)); continue ;;
  esac

  # Icarus reports partial support of constant selects in always_comb as
  # "sorry" lines that do not stop the build, so they are filtered out.
  if ! iverilog -g2012 -s reset_x_tb -P reset_x_tb.LEVEL=$index -o "$out/$level.vvp" \
       "${sources[@]}" >"$out/$level.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/$level.compile.log" | grep -m 4 "error" \
      | sed "s/^/$level compile: /"
    echo "$level FAIL Icarus cannot build the level"
    failed=$((failed + 1))
    continue
  fi

  vvp -n "$out/$level.vvp" ${reset_cycles:++reset_cycles=$reset_cycles} >"$out/$level.log" 2>&1
  grep -E "^[a-z_]+ +[a-z_]+ +(reset|idle) " "$out/$level.log"
  if ! grep -q "^reset_x: passed" "$out/$level.log"; then
    echo "$level FAIL"
    failed=$((failed + 1))
  else
    echo "$level ok"
  fi
done

[ "$failed" -eq 0 ]
