#!/usr/bin/env bash
# Builds mlse_top at each look-ahead depth with Verilator and replays the model's vector cases.
# Usage: tests/lookahead/run.sh [DEPTH...], depths 4, 6 and 8 by default. CASES=DIR reads the cases from DIR.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${CASES:-$root/tests/cases}
build=$root/build/model/lookahead
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
depths=("$@")
if [ ${#depths[@]} -eq 0 ]; then
  depths=(4 6 8)
fi

fail() {
  echo "lookahead: FAIL: $*" >&2
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -d "$cases" ] || fail "no case folder $cases"
for file in rtl/mlse_pkg.sv rtl/mlse_top.sv rtl/mlse_tile.sv tests/lookahead/lookahead_tb.sv; do
  [ -f "$root/$file" ] || fail "missing $file"
done

# rtl/ sources after the package, and the kit's cell models for the clock gates
[ -f "$cells" ] || fail "missing kit cell models $cells"
grep -q '^  localparam int LOOKAHEAD = [0-9]*;' "$root/rtl/mlse_pkg.sv" || fail "rtl/mlse_pkg.sv sets no LOOKAHEAD"
sources=()
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/mlse_pkg.sv" ] || sources+=("$file")
done
sources+=("$cells")

data_lines() {
  grep -cv '^//' "$1" || true
}

passed=0
failed=0
for depth in "${depths[@]}"; do
  case $depth in
    4|5|6|7|8) ;;
    *) fail "depth $depth outside 4 to 8" ;;
  esac

  # build, with the package's depth changed in a copy
  mkdir -p "$build/la$depth"
  sed "s/^  localparam int LOOKAHEAD = [0-9]*;/  localparam int LOOKAHEAD = $depth;/" \
    "$root/rtl/mlse_pkg.sv" > "$build/la$depth/mlse_pkg.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module lookahead_tb \
    -I"$root/rtl" --Mdir "$build/la$depth" -j 2 -o lookahead_tb \
    "$build/la$depth/mlse_pkg.sv" "${sources[@]}" "$root/tests/lookahead/lookahead_tb.sv" \
    > "$build/la$depth/build.log" 2>&1 || fail "build at depth $depth, see $build/la$depth/build.log"

  # cases at this depth
  found=0
  for expected in "$cases"/*_expected_la"$depth".hex; do
    [ -f "$expected" ] || continue
    found=1
    name=$(basename "$expected" "_expected_la$depth.hex")
    stimulus_name=$(sed -n 's/.*stimulus \([A-Za-z0-9_]*\.hex\).*/\1/p' "$expected" | head -n 1)
    [ -n "$stimulus_name" ] || fail "$expected names no stimulus"
    stimulus=$cases/$stimulus_name
    [ -f "$stimulus" ] || fail "missing $stimulus"
    cycles=$(data_lines "$expected")
    [ "$cycles" -gt 0 ] || fail "$expected holds no cycles"
    [ "$cycles" -eq "$(data_lines "$stimulus")" ] || fail "$stimulus and $expected differ in length"
    setup=$cases/${name}_setup.hex
    writes=0
    if [ -f "$setup" ]; then
      writes=$(data_lines "$setup")
    fi

    log=$build/la$depth/$name.log
    if "$build/la$depth/lookahead_tb" +stimulus="$stimulus" +expected="$expected" \
        +setup="$setup" +cycles="$cycles" +writes="$writes" > "$log" 2>&1 \
        && grep -q "^LOOKAHEAD $depth PASS" "$log"; then
      passed=$((passed + 1))
      echo "lookahead: depth $depth $name: $(grep "^LOOKAHEAD" "$log")"
    else
      failed=$((failed + 1))
      echo "lookahead: depth $depth $name failed, see $log"
      grep -E "^(cycle|LOOKAHEAD)" "$log" | head -n 24 || true
    fi
  done
  [ "$found" -eq 1 ] || fail "no cases for depth $depth in $cases"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
