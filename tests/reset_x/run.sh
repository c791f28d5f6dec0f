#!/usr/bin/env bash
# Four-state reset simulation of mlse_top in Icarus: no control output may be unknown after reset.
# Usage: tests/reset_x/run.sh                      the RTL
#        tests/reset_x/run.sh TOP TILE             netlists, each a .v or a database (.odb)
# RTL_DIR reads the RTL from another folder (a scratch copy), SEEDS lists the
# runs' seeds (1 2 3 by default), and RESET_X_WORK sets the scratch folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
rtl=${RTL_DIR:-$root/rtl}
seeds=(${SEEDS:-1 2 3})

fail() {
  echo "reset_x: FAIL: $*" >&2
  exit 1
}

case $# in
  0) mode=rtl ;;
  2) mode=netlist ;;
  *) fail "usage: $0 [TOP TILE]" ;;
esac

work=${RESET_X_WORK:-$root/build/scan/reset_x_$mode}
mkdir -p "$work"
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$root/tests/reset_x/reset_x_tb.sv" ] || fail "missing tests/reset_x/reset_x_tb.sv"
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "missing kit models in $cells"

if [ $mode = rtl ]; then
  # rtl/ with the package first, and the kit's clock gate
  [ -f "$rtl/mlse_pkg.sv" ] || fail "missing $rtl/mlse_pkg.sv"
  sources=("$rtl/mlse_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/mlse_pkg.sv" ] || sources+=("$file")
  done
  sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  # netlists on the kit's RVT models, with scan flops from tests/scan/scan_cells.v
  [ -f "$root/tests/scan/scan_cells.v" ] || fail "missing tests/scan/scan_cells.v"
  sources=("$root/tests/scan/scan_cells.v")
  for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
      asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v; do
    [ -f "$cells/$file" ] || fail "missing kit model $cells/$file"
    sources+=("$cells/$file")
  done
  for pair in "top:$1" "tile:$2"; do
    name=${pair%%:*}
    design=${pair#*:}
    [ -f "$design" ] || fail "missing $design"
    case $design in
      *.odb)
        command -v openroad >/dev/null || fail "openroad not found"
        printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$work/$name.raw.v" > "$work/$name.write.tcl"
        timeout 1200 openroad -no_init -exit -threads 3 "$work/$name.write.tcl" > "$work/$name.write.log" 2>&1 \
          || fail "writing the netlist of $design, see $work/$name.write.log"
        ! grep -q '^\[ERROR' "$work/$name.write.log" || fail "writing the netlist of $design"
        ;;
      *.v) cp "$design" "$work/$name.raw.v" ;;
      *) fail "$design is neither .v nor .odb" ;;
    esac
    sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
      -e 's/^(\s*)SDFH(x[1-4])_ASAP7_75t_R\b/\1scan_sim_SDFH\2/' \
      "$work/$name.raw.v" > "$work/$name.v"
    sources+=("$work/$name.v")
  done
fi

# compile
timeout 1800 iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" -I"$rtl" \
  "$root/tests/reset_x/reset_x_tb.sv" "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "compile, see $work/compile.log"

# runs
failed=0
for seed in "${seeds[@]}"; do
  log=$work/seed$seed.log
  if timeout 3600 vvp -n "$work/reset_x.vvp" +seed="$seed" > "$log" 2>&1 \
      && grep -q '^RESET_X PASS' "$log" && ! grep -q '^RESET_X FAIL' "$log"; then
    echo "reset_x: $mode seed $seed: $(grep '^RESET_X' "$log")"
  else
    failed=$((failed + 1))
    echo "reset_x: $mode seed $seed failed, see $log"
    grep -vE '^(VCD|.*\$finish)' "$log" | head -n 14 || true
  fi
done
[ "$failed" -eq 0 ] || fail "$failed of ${#seeds[@]} runs"
echo "reset_x: $mode: PASS"
