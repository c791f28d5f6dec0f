#!/usr/bin/env bash
# Scan shift simulation of a stitched level in Icarus, with the kit's cell models.
# Usage: tests/scan/run.sh mlse_tile DESIGN
#        tests/scan/run.sh mlse_top DESIGN TILE_DESIGN
# A design is a database (.odb), whose netlist is written here, or a netlist (.v).
# Chain lengths come from the stitch's scan_chains.rpt, found in reports/ beside
# each design unless SCAN_REPORT (and TILE_SCAN_REPORT) name it.
# SCAN_WORK sets the scratch folder, build/scan/LEVEL by default.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell

fail() {
  echo "scan: FAIL: $*" >&2
  exit 1
}

level=${1:-}
design=${2:-}
tile_design=${3:-}
case $level in
  mlse_tile) [ $# -eq 2 ] || fail "usage: $0 mlse_tile DESIGN" ;;
  mlse_top)  [ $# -eq 3 ] || fail "usage: $0 mlse_top DESIGN TILE_DESIGN" ;;
  *)         fail "usage: $0 mlse_tile DESIGN | mlse_top DESIGN TILE_DESIGN" ;;
esac

work=${SCAN_WORK:-$root/build/scan/$level}
mkdir -p "$work"
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in tests/scan/scan_tb.sv tests/scan/scan_cells.v; do
  [ -f "$root/$file" ] || fail "missing $file"
done
models=()
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v; do
  [ -f "$cells/$file" ] || fail "missing kit model $cells/$file"
  models+=("$cells/$file")
done

# netlist, with every Vt mapped onto the RVT models and SDFH onto scan_cells.v
netlist() {
  local source=$1 name=$2
  [ -f "$source" ] || fail "missing $source"
  case $source in
    *.odb)
      cat > "$work/$name.write.tcl" <<EOF
read_db {$source}
write_verilog {$work/$name.raw.v}
EOF
      timeout 1200 openroad -no_init -exit -threads 3 "$work/$name.write.tcl" \
        > "$work/$name.write.log" 2>&1 || fail "writing the netlist of $source, see $work/$name.write.log"
      if grep -q '^\[ERROR' "$work/$name.write.log"; then
        fail "writing the netlist of $source, see $work/$name.write.log"
      fi
      ;;
    *.v)
      cp "$source" "$work/$name.raw.v"
      ;;
    *)
      fail "$source is neither .odb nor .v"
      ;;
  esac
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
    -e 's/^(\s*)SDFH(x[1-4])_ASAP7_75t_R\b/\1scan_sim_SDFH\2/' \
    "$work/$name.raw.v" > "$work/$name.v"
  if grep -qE '^\s*(SDFL|DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$work/$name.v"; then
    fail "$source holds flops or latches outside the scan chains"
  fi
}

flops() {
  grep -cE '^\s*scan_sim_SDFHx[1-4] ' "$1" || true
}

report_lengths() {
  local report=$1 offset=$2
  [ -f "$report" ] || fail "missing chain report $report"
  awk -v offset="$offset" '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1 + offset, $3 }' "$report"
}

# chain lengths
lengths=$work/lengths.txt
if [ "$level" = mlse_tile ]; then
  netlist "$design" tile
  report_lengths "${SCAN_REPORT:-$(dirname "$design")/reports/scan_chains.rpt}" 0 > "$lengths"
  expected_chains=2
  total_flops=$(flops "$work/tile.v")
  sources=("$work/tile.v")
  defines=()
else
  netlist "$design" top
  netlist "$tile_design" tile
  report_lengths "${SCAN_REPORT:-$(dirname "$design")/reports/scan_chains.rpt}" 0 > "$lengths"
  tile_lengths=$(report_lengths "${TILE_SCAN_REPORT:-$(dirname "$tile_design")/reports/scan_chains.rpt}" 0)
  [ "$(echo "$tile_lengths" | wc -l)" -eq 2 ] || fail "the tile report lists no two chains"

  # tile k's chain j is the top's chain 4 + 2k + j
  tiles=$(grep -cE '^\s*mlse_tile ' "$work/top.v" || true)
  [ "$tiles" -eq 16 ] || fail "the top netlist holds $tiles tiles, not 16"
  for tile in $(seq 0 15); do
    echo "$tile_lengths" | awk -v base=$((4 + 2 * tile)) '{ print base + $1, $2 }' >> "$lengths"
  done
  expected_chains=36
  total_flops=$(( $(flops "$work/top.v") + 16 * $(flops "$work/tile.v") ))
  sources=("$work/tile.v" "$work/top.v")
  defines=(-DTOP)
fi

chains=$(awk '{ print $1 }' "$lengths" | sort -n | uniq | wc -l)
[ "$chains" -eq "$(wc -l < "$lengths")" ] || fail "a chain is listed twice in the reports"
[ "$chains" -eq "$expected_chains" ] || fail "the reports list $chains chains, not $expected_chains"
chained_flops=$(awk '{ sum += $2 } END { print sum }' "$lengths")
[ "$chained_flops" -eq "$total_flops" ] \
  || fail "the chains hold $chained_flops flops but the netlist has $total_flops"

# compile and shift
timeout 1800 iverilog -g2012 "${defines[@]}" -s scan_tb -o "$work/scan.vvp" \
  "$root/tests/scan/scan_tb.sv" "$root/tests/scan/scan_cells.v" "${models[@]}" "${sources[@]}" \
  > "$work/compile.log" 2>&1 || fail "compile, see $work/compile.log"

start=$(date +%s)
timeout 7200 vvp -n "$work/scan.vvp" +lengths="$lengths" > "$work/sim.log" 2>&1 \
  || fail "simulation, see $work/sim.log"
seconds=$(( $(date +%s) - start ))

grep -E '^(chain|SCAN)' "$work/sim.log" | grep -vE ': [0-9]+ flops, [0-9]+ bits checked, 0 errors$' | head -n 40 || true
if grep -q '^SCAN FAIL' "$work/sim.log" || ! grep -q '^SCAN PASS' "$work/sim.log"; then
  fail "$level shift, see $work/sim.log"
fi
echo "scan: $level: $chains chains, $total_flops flops, shifted in $seconds s: PASS"
