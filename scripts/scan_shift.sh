#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift through every chain of a placed partition
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
usage="usage: scripts/scan_shift.sh [-n netlist] [-s seed] [database ...]"
netlist=""
seed=1
while getopts "n:s:h" option; do
  case $option in
    n) netlist=$OPTARG ;;
    s) seed=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
databases=${*:-build/flow/cmp_lane/results/asap7/cmp_lane/base/3_place.odb}
out=build/own_checks/scan_shift
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The platform ships the RVT models only. The placed design uses LVT and SLVT
# cells of the same function, so the models are renamed for each threshold.
# The UDPs carry include guards and are compiled once.
cells=$out/asap7_cells.v
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
: >"$cells"
for vt in L SL; do
  for file in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >>"$cells"
  done
done

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

failed=0
for database in $databases; do
  design=$netlist
  if [ -z "$design" ]; then
    if [ ! -f "$database" ]; then
      echo "$database FAIL database missing"
      failed=$((failed + 1))
      continue
    fi
    design=$out/$(basename "$(dirname "$(dirname "$database")")").v
    echo "read_db $database
write_verilog $design" >"$out/write_verilog.tcl"
    if ! openroad -no_init -no_splash -exit "$out/write_verilog.tcl" >"$out/write_verilog.log" 2>&1; then
      echo "$database FAIL write_verilog, see $out/write_verilog.log"
      failed=$((failed + 1))
      continue
    fi
  fi

  level=$(sed -n 's/^module \([A-Za-z0-9_]*\) .*/\1/p' "$design" | head -n 1)
  case $level in
    cmp_lane)    index=0 ;;
    cmp_decoder) index=1 ;;
    *) echo "$design FAIL no partition module"; failed=$((failed + 1)); continue ;;
  esac

  # Lengths from the stitch log, compared with the measured ones
  lengths=$(grep -h "Scan chains stitched" "$(dirname "${database/\/results\//\/logs\/}")"/*.log 2>/dev/null \
            | tail -n 1 | sed 's/.*lengths //; s/\.$//')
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
       "$cells" model/fakeregfile_128x64.sv "$design" tests/cases/scan_shift_tb.sv \
       >"$out/$level.compile.log" 2>&1; then
    grep -v "ifnone with an edge" "$out/$level.compile.log" | head -n 4
    echo "$level FAIL Icarus cannot build the netlist"
    failed=$((failed + 1))
    continue
  fi

  vvp -n "$out/$level.vvp" +seed="$seed" "${arguments[@]}" >"$out/$level.log" 2>&1
  sed -n "s/^chain /$level chain /p" "$out/$level.log"
  if grep -q "^scan_shift: passed" "$out/$level.log"; then
    echo "$level ok"
  else
    echo "$level FAIL"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
