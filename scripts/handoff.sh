#!/usr/bin/env bash
# ============================================================================
# handoff.sh  Layouts, views and constraints of every level for integration
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
usage="usage: scripts/handoff.sh [--check]"
check_only=0
case "${1:-}" in
  "") ;;
  --check) check_only=1 ;;
  *) echo "$usage"; exit 2 ;;
esac

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NUM_CORES=${NUM_CORES:-4}
VIEW_CORNERS=${VIEW_CORNERS:-slow typ fast}
FLOW_WORK=${FLOW_WORK:-build/flow}
TOP_WORK=${TOP_WORK:-build/topflow}
OUT=${HANDOFF_OUT:-build/handoff}

top=vicosa_cmp
partitions="cmp_lane cmp_decoder"
declare -A variant=([cmp_lane]=${LANE_VARIANT:-fix} [cmp_decoder]=${DECODER_VARIANT:-eco})
top_views=$TOP_WORK/views
top_stamps=$TOP_WORK/stamps
top_results=$TOP_WORK/$top/results/asap7/$top/post
work=$OUT/work
modes="func shift"

fail() {
  echo "handoff: FAIL $*" >&2
  exit 1
}

missing=0
require() {
  local label=$1 path=$2
  if [ ! -f "$path" ]; then
    echo "handoff: missing $label: $path" >&2
    missing=$((missing + 1))
  fi
}

# ----------------------------------------------------------------------------
# Partition databases and their views
# ----------------------------------------------------------------------------

# Every partition is handed off from its final result (the lane's marker
# repair after its budget revision, the decoder's ECO result), the top from
# the repairs on its routed ECO result (post). A stage's stamp is removed
# when it starts and written when it ends, so it stands only for a finished
# run, and the view record names the database that the views came from.
declare -A database
for level in $partitions; do
  database[$level]=$FLOW_WORK/$level/results/asap7/$level/${variant[$level]}/6_final
  require "$level ${variant[$level]} stamp" "$FLOW_WORK/$level/stamps/${variant[$level]}"
  require "$level view record" "$top_stamps/view-$level"
  for kind in odb gds v spef; do
    require "$level $kind" "${database[$level]}.$kind"
  done
  require "$level LEF view" "$top_views/$level.lef"
  for corner in $VIEW_CORNERS; do
    require "$level $corner Liberty view" "$top_views/${level}_$corner.lib"
  done
done

# ----------------------------------------------------------------------------
# Top database
# ----------------------------------------------------------------------------

for kind in odb gds v spef; do
  require "$top $kind" "$top_results/6_final.$kind"
done
require "$top ECO stamp" "$top_stamps/eco"
require "$top post-route repair stamp" "$top_stamps/post"
require "$top assembled GDS stamp" "$top_stamps/eco_gds"
for file in constraints/port_drivers.sdc flow/$top/view.sdc scripts/standalone_sdc.tcl \
            "${STANDALONE_HELPER:-/opt/signoff/sdc.tcl}"; do
  require "constraint input" "$file"
done
for level in $partitions $top; do
  for mode in $modes; do
    require "$level $mode constraints" "constraints/${level}_$mode.sdc"
  done
done

if [ $missing -ne 0 ]; then
  fail "$missing input files are missing"
fi

# The views must still be those of the final database: the record holds the
# source and the hash that the view rule took over the database and the
# view constraints
for level in $partitions; do
  hash=$({ sha256sum "${database[$level]}.odb" flow/$top/view.sdc constraints/${level}_func.sdc;
           echo "$VIEW_CORNERS"; } | sha256sum | cut -c1-32)
  recorded=$(cat "$top_stamps/view-$level")
  if [ "$recorded" != "${variant[$level]}/6_final $hash" ]; then
    fail "$level: the views record '$recorded', not ${variant[$level]}/6_final $hash"
  fi
done

# ----------------------------------------------------------------------------
# Slow-corner Liberty of each level
# ----------------------------------------------------------------------------

slow_libraries() {
  local level=$1
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$level/config.mk \
    WORK_HOME=$work/$level TOP_VIEW_DIR=$top_views print-SLOW_LIB_FILES \
    | sed -n 's/^SLOW_LIB_FILES: //p'
}

declare -A libraries
for level in $partitions $top; do
  libraries[$level]=$(slow_libraries $level)
  if [ -z "${libraries[$level]}" ]; then
    fail "$level: the flow lists no slow-corner Liberty"
  fi
  for library in ${libraries[$level]}; do
    require "$level slow Liberty" "$library"
  done
done
if [ $missing -ne 0 ]; then
  fail "$missing input files are missing"
fi

echo "handoff: inputs located"
for level in $partitions; do
  echo "  $level  ${database[$level]}  views $top_views/$level*"
done
echo "  $top  $top_results/6_final"
if [ $check_only -eq 1 ]; then
  exit 0
fi

# ----------------------------------------------------------------------------
# Top abstract, one corner per session
# ----------------------------------------------------------------------------

# Written as view_rules writes the partitions' views, from a copy of the
# final database with the view constraints, and kept while its inputs hold
abstract=$work/abstract
abstract_results=$abstract/results/asap7/$top/base
abstract_hash=$({ sha256sum "$top_results/6_final.odb" "$top_results/6_final.spef" \
                    flow/$top/view.sdc constraints/${top}_func.sdc $top_views/*.lib;
                  echo "$VIEW_CORNERS"; } | sha256sum | cut -c1-32)
if [ "$(cat "$work/abstract.stamp" 2>/dev/null)" = "$abstract_hash" ]; then
  echo "handoff: $top abstract unchanged"
else
  rm -f "$work/abstract.stamp"
  rm -rf "$abstract" && mkdir -p "$abstract_results"
  cp "$top_results/6_final.odb" "$top_results/6_final.spef" "$abstract_results/" || fail "copy of the top database"
  cp flow/$top/view.sdc "$abstract_results/6_final.sdc"
  for corner in $VIEW_CORNERS; do
    echo "handoff: $top abstract, $corner corner"
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$top/config.mk \
      WORK_HOME=$abstract NUM_CORES=$NUM_CORES CORNERS=$corner ABSTRACT_SOURCE=6_final \
      TOP_VIEW_DIR=$top_views \
      TYP_LIB_FILES='$(TC_NLDM_LIB_FILES) $(REGFILE_LIB) $(TOP_VIEW_DIR)/cmp_lane_typ.lib $(TOP_VIEW_DIR)/cmp_decoder_typ.lib' \
      do-generate_abstract > "$abstract/abstract_$corner.log" 2>&1 \
      || fail "$top abstract at $corner, see $abstract/abstract_$corner.log"
    [ -f "$abstract_results/${top}_$corner.lib" ] || fail "$top abstract at $corner wrote no Liberty"
  done
  [ -f "$abstract_results/$top.lef" ] || fail "$top abstract wrote no LEF"
  echo "$abstract_hash" > "$work/abstract.stamp"
fi

# ----------------------------------------------------------------------------
# Standalone constraints at the slow corner
# ----------------------------------------------------------------------------

staging=$work/staging
rm -rf "$staging"
mkdir -p "$staging/$top"
database[$top]=$top_results/6_final

for level in $partitions $top; do
  mkdir -p "$staging/$level"
  for mode in $modes; do
    echo "handoff: ${level}_$mode.sdc"
    # The lane's functional set is its constraints with the revised port
    # budgets read after them (specification, section 11.3), once they are
    # written
    sdc_file=constraints/${level}_$mode.sdc
    if [ "$level/$mode" = cmp_lane/func ] && [ ! -f constraints/cmp_lane_budget.sdc ]; then
      echo "handoff: NOTE cmp_lane_func.sdc carries the first port budgets; no revised budgets are written yet"
    elif [ "$level/$mode" = cmp_lane/func ]; then
      sdc_file=$work/cmp_lane_func_revised.sdc
      printf 'source constraints/cmp_lane_func.sdc\nsource constraints/cmp_lane_budget.sdc\n' > "$sdc_file"
    fi
    STANDALONE_DB=${database[$level]}.odb STANDALONE_SPEF=${database[$level]}.spef \
    STANDALONE_SDC=$sdc_file STANDALONE_CORNER=slow \
    STANDALONE_LIBS="${libraries[$level]}" STANDALONE_OUT=$staging/$level/${level}_$mode.sdc \
      openroad -no_init -no_splash -threads "$NUM_CORES" -exit scripts/standalone_sdc.tcl \
      > "$work/sdc_${level}_$mode.log" 2>&1 \
      || fail "${level}_$mode.sdc: $(grep 'standalone_sdc: FAIL' "$work/sdc_${level}_$mode.log" | tail -n 1)"
  done
done

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

manifest=$staging/MANIFEST
: > "$manifest"
deliver() {
  local level=$1 source=$2 name=$3
  cp "$source" "$staging/$level/$name" || fail "copy of $source"
  printf '%s  %-26s  %s\n' "$(sha256sum < "$source" | cut -c1-64)" "$level/$name" "$source" >> "$manifest"
}

for level in $partitions; do
  deliver $level "${database[$level]}.gds"  $level.gds
  deliver $level "$top_views/$level.lef"    $level.lef
  for corner in $VIEW_CORNERS; do
    deliver $level "$top_views/${level}_$corner.lib" ${level}_$corner.lib
  done
  deliver $level "${database[$level]}.v"    $level.v
  deliver $level "${database[$level]}.spef" $level.spef
done

deliver $top "$top_results/6_final.gds"  $top.gds
deliver $top "$abstract_results/$top.lef" $top.lef
for corner in $VIEW_CORNERS; do
  deliver $top "$abstract_results/${top}_$corner.lib" ${top}_$corner.lib
done
deliver $top "$top_results/6_final.v"    $top.v
deliver $top "$top_results/6_final.spef" $top.spef

for level in $partitions $top; do
  for mode in $modes; do
    printf '%s  %-26s  %s\n' "$(sha256sum < "$staging/$level/${level}_$mode.sdc" | cut -c1-64)" \
      "$level/${level}_$mode.sdc" "scripts/standalone_sdc.tcl on constraints/${level}_$mode.sdc$([ "$level/$mode" = cmp_lane/func ] && [ -f constraints/cmp_lane_budget.sdc ] && echo ' and constraints/cmp_lane_budget.sdc')" >> "$manifest"
  done
done

for level in $partitions $top; do
  rm -rf "${OUT:?}/$level"
  mv "$staging/$level" "$OUT/$level"
done
mv "$manifest" "$OUT/MANIFEST"
echo "handoff: written to $OUT ($(wc -l < "$OUT/MANIFEST") files, listed in $OUT/MANIFEST)"
