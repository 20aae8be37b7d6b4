#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift through every chain of a placed level
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
usage="usage: scripts/scan_shift.sh [-n netlist] [-s seed] [-o out_dir] [-d edge] [database ...]"
netlist=""
seed=1
out=build/own_checks/scan_shift
drop=0
while getopts "n:s:o:d:h" option; do
  case $option in
    n) netlist=$OPTARG ;;
    s) seed=$OPTARG ;;
    o) out=$OPTARG ;;
    d) drop=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$out"

lane_results=build/flow/cmp_lane/results/asap7/cmp_lane
decoder_results=build/flow/cmp_decoder/results/asap7/cmp_decoder
top_results=build/topflow/vicosa_cmp/results/asap7/vicosa_cmp

# The lane's marker repair after its revision (fix) comes first, then its
# hold ECO on its revised budgets (rev), then a flavour swap (the lane's vt
# variant), then the top's repairs on its routed ECO result (post), then an
# ECO result, then the routed base, else the stage written last
newest_database() {
  local results=$1
  local final
  for final in "$results/fix/6_final.odb" "$results/rev/6_final.odb" "$results/vt/6_final.odb" "$results/post/6_final.odb" "$results/eco/6_final.odb" "$results/base/6_final.odb"; do
    if [ -f "$final" ]; then
      echo "$final"
      return
    fi
  done
  ls -t "$results"/base/{3_place,4_cts,5_1_grt,5_route}.odb 2>/dev/null | head -n 1
}

if [ $# -eq 0 ]; then
  set -- "$(newest_database $lane_results)" "$(newest_database $decoder_results)" \
         "$(newest_database $top_results)"
fi

write_netlist() {
  local database=$1
  local design=$2
  echo "read_db $database
write_verilog $design" >"$out/write_verilog.tcl"
  openroad -no_init -no_splash -exit "$out/write_verilog.tcl" >"$out/write_verilog.log" 2>&1
}

# Chain lengths that the stitch step logged for a database. An ECO adds no
# flop, so its database takes the lengths from the base logs.
stitched_lengths() {
  local database=$1
  local message=$2
  local logs
  logs=$(dirname "${database/\/results\//\/logs\/}")
  grep -h "$message" "$logs"/*.log "${logs%/*}"/base/*.log 2>/dev/null \
    | tail -n 1 | sed 's/.*lengths //; s/\.$//'
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The platform ships the RVT models only. The placed design uses LVT and SLVT
# cells of the same function, so the models are renamed for each threshold.
# The UDPs carry include guards and are compiled once.
#
# Flop and latch outputs get 50 ps of delay. Clock buffers and gates add
# delta cycles only, and after CTS a flop whose clock arrives later could
# otherwise take the new value of the stage before it.
cells=$out/asap7_cells.v
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
: >"$cells"
for vt in L SL; do
  for file in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e "s/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #0.05 (\2, int_fwire_I\2);/" "$file" >>"$cells"
  done
done

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

failed=0
for database in "$@"; do
  if [ -z "$database" ]; then
    echo "FAIL a level has no placed database"
    failed=$((failed + 1))
    continue
  fi
  design=$netlist
  if [ -z "$design" ]; then
    if [ ! -f "$database" ]; then
      echo "$database FAIL database missing"
      failed=$((failed + 1))
      continue
    fi
    design=$out/$(basename "$(dirname "$(dirname "$database")")").v
    if ! write_netlist "$database" "$design"; then
      echo "$database FAIL write_verilog, see $out/write_verilog.log"
      failed=$((failed + 1))
      continue
    fi
  fi

  level=$(sed -n 's/^module \([A-Za-z0-9_]*\) .*/\1/p' "$design" | head -n 1)
  partitions=()
  case $level in
    cmp_lane)
      index=0
      lengths=$(stitched_lengths "$database" "Scan chains stitched")
      ;;
    cmp_decoder)
      index=1
      lengths=$(stitched_lengths "$database" "Scan chains stitched")
      ;;
    vicosa_cmp)
      index=2
      lengths=""
      ;;
    *)
      echo "$design FAIL no level module"
      failed=$((failed + 1))
      continue
      ;;
  esac

  # Top: each partition from its newest database. Chain i passes the top
  # segment, then chain i of u_lane0, u_lane1, u_decoder, u_lane2 and u_lane3.
  if [ "$level" = vicosa_cmp ]; then
    missing=0
    lane_database=$(newest_database $lane_results)
    decoder_database=$(newest_database $decoder_results)
    for partition in "$lane_database" "$decoder_database"; do
      echo "$level uses $partition"
      partition_netlist=$out/top_$(basename "$(dirname "$(dirname "$partition")")").v
      if [ ! -f "$partition" ] || ! write_netlist "$partition" "$partition_netlist"; then
        echo "$level FAIL no netlist from $partition"
        missing=1
      fi
      partitions+=("$partition_netlist")
    done
    if [ "$missing" -ne 0 ]; then
      failed=$((failed + 1))
      continue
    fi

    segments=($(stitched_lengths "$database" "Top scan segments"))
    lane_chains=($(stitched_lengths "$lane_database" "Scan chains stitched"))
    decoder_chains=($(stitched_lengths "$decoder_database" "Scan chains stitched"))
    if [ ${#segments[@]} -eq 9 ] && [ ${#lane_chains[@]} -eq 8 ] && [ ${#decoder_chains[@]} -eq 8 ]; then
      for chain in 0 1 2 3 4 5 6 7; do
        lengths="$lengths $((segments[chain] + 4 * lane_chains[chain] + decoder_chains[chain]))"
      done
      lengths="$lengths ${segments[8]}"
      echo "$level top segments ${segments[*]}"
      echo "$level lane chains ${lane_chains[*]}"
      echo "$level decoder chains ${decoder_chains[*]}"
    elif [ ${#segments[@]} -ne 0 ]; then
      echo "$level FAIL the stitch logs give ${#segments[@]} top chains, 9 expected"
      failed=$((failed + 1))
    fi
  fi

  arguments=()
  chain=0
  for length in $lengths; do
    arguments+=("+length$chain=$length")
    chain=$((chain + 1))
  done
  [ -n "$lengths" ] || echo "$level no stitch log, lengths are measured only"

  # The kit models report edge-sensitive ifnone paths as unsupported, which
  # does not affect a zero-delay run.
  if ! iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.LEVEL=$index -o "$out/$level.vvp" \
       "$cells" model/fakeregfile_128x64.sv "$design" "${partitions[@]}" tests/cases/scan_shift_tb.sv \
       >"$out/$level.compile.log" 2>&1; then
    grep -v "ifnone with an edge" "$out/$level.compile.log" | head -n 4
    echo "$level FAIL Icarus cannot build the netlist"
    failed=$((failed + 1))
    continue
  fi

  # -d drops scan_en for one shift edge, a bad input for the bench's check
  # that scan_en stays at 1 through the shift
  vvp -n "$out/$level.vvp" +seed="$seed" +scan_en_drop="$drop" "${arguments[@]}" >"$out/$level.log" 2>&1
  sed -n -e "s/^chain /$level chain /p" -e "s/^scan_en /$level scan_en /p" "$out/$level.log"
  if grep -q "^scan_shift: passed" "$out/$level.log"; then
    echo "$level ok"
  else
    echo "$level FAIL"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
