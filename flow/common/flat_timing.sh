#!/usr/bin/env bash
# Flat timing of mlse_top with its sixteen routed tiles, one sta session per mode and corner

set -u -o pipefail

usage() {
  cat >&2 <<'EOF'
usage: flow/common/flat_timing.sh [--top-netlist FILE] [--top-spef FILE|none]
         [--tile-netlist FILE] [--tile-spef FILE] [--vars FILE] [--out DIR]
         [--modes "func shift"] [--corners "ss ff"]
Each option also comes from the environment (FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
FLAT_TILE_NETLIST, FLAT_TILE_SPEF, FLAT_VARS, FLAT_OUT, FLAT_MODES, FLAT_CORNERS),
and FLAT_JOBS (1 or 2) sets how many sessions run at a time.
EOF
  exit 2
}

top_netlist=${FLAT_TOP_NETLIST:-build/mlse_top/final/6_final.v}
top_spef=${FLAT_TOP_SPEF:-build/mlse_top/final/6_final.spef}
tile_netlist=${FLAT_TILE_NETLIST:-build/mlse_tile/final/6_final.v}
tile_spef=${FLAT_TILE_SPEF:-build/mlse_tile/final/6_final.spef}
vars=${FLAT_VARS:-build/mlse_tile/vars.tcl}
out=${FLAT_OUT:-build/flat}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-ss ff}

while (($#)); do
  (($# >= 2)) || usage
  case $1 in
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --tile-netlist) tile_netlist=$2 ;;
    --tile-spef) tile_spef=$2 ;;
    --vars) vars=$2 ;;
    --out) out=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    *) usage ;;
  esac
  shift 2
done

# Paths count from the caller's folder, and the sessions run from the
# project's root, where the SDC finds its files.
absolute() { [[ $1 == none ]] && echo none || realpath -m -- "$1"; }
top_netlist=$(absolute "$top_netlist")
top_spef=$(absolute "$top_spef")
tile_netlist=$(absolute "$tile_netlist")
tile_spef=$(absolute "$tile_spef")
vars=$(absolute "$vars")
out=$(absolute "$out")
cd "$(dirname "$(realpath "$0")")/../.." || exit 1

# A session of the flat design (about 690,000 cells) peaks at about 11 GB.
# Two run at a time with two threads each, or one with four where memory is
# short (FLAT_JOBS=1).
jobs=${FLAT_JOBS:-2}
[[ $jobs == 1 || $jobs == 2 ]] || usage
threads=$((4 / jobs))

failures=()
fail() { failures+=("$1"); }

# inputs
inputs=("$top_netlist" "$tile_netlist" "$tile_spef" "$vars")
[[ $top_spef != none ]] && inputs+=("$top_spef")
for mode in $modes; do
  inputs+=("constraints/mlse_top.$mode.sdc")
done
for file in "${inputs[@]}"; do
  [[ -s $file ]] || fail "missing input $file"
done
for corner in $corners; do
  [[ $corner == ss || $corner == ff ]] || fail "unknown corner $corner"
done
command -v sta > /dev/null || fail "sta is not installed"

# sessions
run_session() {
  local mode=$1 corner=$2
  local session=$out/${mode}_$corner
  rm -rf "$session"
  mkdir -p "$session"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION_DIR=$session \
  FLAT_SDC=constraints/mlse_top.$mode.sdc FLAT_VARS=$vars \
  FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
  FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
    /usr/bin/time -o "$session/time.txt" -f '%e %M' \
    sta -no_splash -exit -threads $threads flow/common/flat_timing.tcl > "$session/sta.log" 2>&1
  echo $? > "$session/exit_code"
}

mkdir -p "$out"
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("${mode}_$corner")
  done
done
((${#sessions[@]})) || fail "no mode or no corner to time"
if ((${#failures[@]} == 0)); then
  running=0
  for name in "${sessions[@]}"; do
    run_session "${name%_*}" "${name##*_}" &
    if ((++running >= jobs)); then
      wait -n
      ((running--))
    fi
  done
  wait
fi

# Accepted warnings
# core_clk and pclk are asynchronous, and the SDC bounds their crossings by
# set_max_delay. Warning 1521 names each clock-gate enable that the script
# leaves unknown.
accepted='^Warning 1010: No common period was found between clocks core_clk and pclk\.$'
accepted+='|^Warning 1521: propagated logic value 1 differs from constraint value of X on pin \S+/(SE|ENA)\.$'

value() { sed -n "s/^$2 //p" "$1" 2> /dev/null | head -1; }

# the values of the given keys, each a whole number, or a failure
integers() {
  local file=$1 key number numbers=()
  shift
  for key; do
    number=$(value "$file" "$key")
    [[ $number =~ ^[0-9]+$ ]] || return 1
    numbers+=("$number")
  done
  echo "${numbers[@]}"
}

# judgement of each session
rows=()
details=()
for name in "${sessions[@]}"; do
  session=$out/$name
  result=$session/result.txt
  [[ -d $session ]] || { rows+=("$(printf '%-6s %-6s not run' "${name%_*}" "${name##*_}")"); continue; }
  before=${#failures[@]}

  code=$(cat "$session/exit_code" 2> /dev/null || echo none)
  [[ $code == 0 ]] || fail "$name: sta exited with $code (see $session/sta.log)"
  errors=$(grep -c -E '^(Error|\[ERROR)' "$session/sta.log")
  ((errors == 0)) || fail "$name: $errors errors in $session/sta.log"
  warnings=$(grep -E '^Warning' "$session/sta.log" | grep -c -v -E "$accepted")
  ((warnings == 0)) || fail "$name: $warnings warnings in $session/sta.log, such as: $(grep -E '^Warning' "$session/sta.log" | grep -v -E "$accepted" | head -1)"
  if [[ $(value "$result" status) != complete ]]; then
    fail "$name: the session did not complete"
  fi

  tiles=$(value "$result" tile_instances)
  [[ $tiles == 16 ]] || fail "$name: ${tiles:-no} tile instances found, 16 expected"
  tile_open=?
  top_open=?
  if counts=$(integers "$result" unannotated_tile partial_tile unannotated_top partial_top); then
    read -r unannotated_tile partial_tile unannotated_top partial_top <<< "$counts"
    tile_open=$((unannotated_tile + partial_tile))
    top_open=$((unannotated_top + partial_top))
    ((tile_open == 0)) || fail "$name: $tile_open tile drivers without parasitics (see $session/annotation.rpt)"
    if [[ $top_spef != none ]] && ((top_open != 0)); then
      fail "$name: $top_open top drivers without parasitics (see $session/annotation.rpt)"
    fi
  else
    fail "$name: no annotation counts"
  fi
  if counts=$(integers "$result" unclocked loops); then
    read -r unclocked loops <<< "$counts"
    ((unclocked == 0)) || fail "$name: $unclocked unclocked register pins (see $session/check_setup.rpt)"
    ((loops == 0)) || fail "$name: $loops combinational loops (see $session/check_setup.rpt)"
  else
    fail "$name: no count of unclocked registers and loops"
  fi

  if slews=$(integers "$result" slew_violations); then
    if ((slews != 0)); then
      read -r slew limit pin <<< "$(value "$result" slew_worst)"
      fail "$name: $slews pins over their slew limit, worst $slew ps (limit $limit) at $pin (see $session/slew.rpt)"
    fi
  else
    fail "$name: no count of slew violations"
  fi

  for check in setup hold; do
    wns=$(value "$result" ${check}_wns_ps)
    if [[ -z $wns ]] || awk -v x="$wns" 'BEGIN { exit !(x < 0) }'; then
      fail "$name: $check WNS ${wns:-missing} ps"
    elif awk -v x="$wns" 'BEGIN { exit !(x > 1e9) }'; then
      fail "$name: no $check path was timed"
    fi
  done

  # time adds a line of its own above its figures when sta dies of a signal
  read -r seconds peak < <(tail -1 "$session/time.txt" 2> /dev/null) || { seconds=?; peak=0; }
  verdict=pass
  ((${#failures[@]} > before)) && verdict=FAIL
  rows+=("$(printf '%-6s %-6s %10s %12s %10s %12s %6s %6s %8s %7s %6.1f  %s' \
    "${name%_*}" "${name##*_}" \
    "$(value "$result" setup_wns_ps)" "$(value "$result" setup_tns_ps)" \
    "$(value "$result" hold_wns_ps)" "$(value "$result" hold_tns_ps)" \
    "$tile_open" "$top_open" "$(value "$result" unconstrained)" \
    "$seconds" "$(awk -v k="$peak" 'BEGIN { print k / 1048576 }')" "$verdict")")
  details+=("${name%_*} ${name##*_}")
  for check in setup hold; do
    for kind in top top_to_tile tile tile_to_top tile_to_tile inside; do
      worst=$(value "$result" ${check}_worst_$kind)
      if [[ -n $worst ]]; then
        read -r slack from to <<< "$worst"
        details+=("$(printf '  %-5s %-12s %9s ps  %s -> %s' $check $kind "$slack" "$from" "$to")")
      elif [[ $kind != tile_to_tile ]]; then
        details+=("$(printf '  %-5s %-12s %9s' $check $kind "none among them")")
      fi
    done
  done
  details+=("$(sed -n 's/^reference_\(\S*\) \(\S*\)$/  port budgets of \1 count from \2/p' "$result")")
  details+=("  $(value "$result" slew_violations) pins over their slew limit")
  details+=("  $(value "$result" unloaded) drivers reach no load and carry no parasitics")
  details+=("  $(value "$result" clock_gates_held_open) clock-gate enables held at 1 are timed as unknown")
done

# summary
summary=$out/summary.txt
{
  echo "Flat timing of mlse_top with 16 mlse_tile instances"
  echo
  echo "top netlist   $top_netlist"
  if [[ $top_spef == none ]]; then
    echo "top SPEF      NONE. The top's own nets are timed without parasitics, so these"
    echo "              figures are not a sign-off result."
  else
    echo "top SPEF      $top_spef"
  fi
  echo "tile netlist  $tile_netlist"
  echo "tile SPEF     $tile_spef"
  echo "Liberty       $vars (SS from WC_LIB_FILES, FF from BC_LIB_FILES)"
  echo
  printf '%-6s %-6s %10s %12s %10s %12s %6s %6s %8s %7s %6s  %s\n' mode corner \
    "setup WNS" "setup TNS" "hold WNS" "hold TNS" "no RC" "no RC" "uncon-" "time" "peak" result
  printf '%-6s %-6s %10s %12s %10s %12s %6s %6s %8s %7s %6s\n' "" "" "(ps)" "(ps)" "(ps)" "(ps)" \
    "tile" "top" "strained" "(s)" "(GB)"
  printf '%s\n' "${rows[@]}"
  echo
  echo "The columns headed no RC count drivers whose nets lack parasitics, and the"
  echo "unconstrained endpoints are listed in each session's check_setup.rpt. Below is"
  echo "the worst path of each kind among the 1000 worst endpoints of each path group,"
  echo "and as inside the worst path that starts and ends in one tile."
  printf '%s\n' "${details[@]}"
  echo
  if ((${#failures[@]})); then
    printf 'fail: %s\n' "${failures[@]}"
    echo "FLAT TIMING FAIL"
  elif [[ $top_spef == none ]]; then
    echo "FLAT TIMING INCOMPLETE: no SPEF for the top"
  else
    echo "FLAT TIMING PASS"
  fi
} > "$summary"
cat "$summary"

if ((${#failures[@]})); then
  exit 1
elif [[ $top_spef == none ]]; then
  exit 3
fi
