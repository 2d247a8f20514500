#!/usr/bin/env bash
# Flat timing of the whole hierarchy in OpenSTA, func and shift at the slow and fast corners
set -uo pipefail
cd "$(dirname "$0")/.."

# "bad" runs the check on two broken copies of the inputs, where it must fail.
# INPUT holds ipe_top, ipe_decoder and ipe_bank, each with 6_final.v and
# 6_final.spef. ESTIMATE=1 times without parasitics and CLOCKS=ideal without
# clock latency, both only as estimates.
mode=${1:-good}
input=${INPUT:-build}
out=${OUT:-build/flat}
sessions=${SESSIONS:-func/slow func/fast shift/slow shift/fast}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# drivers without complete parasitics allowed at each level
unannotated_limit=10

if [ "$mode" = bad ]; then
  rm -rf "$out"
  mkdir -p "$out"
  status=0

  # the bank's SPEF without its first 200 nets
  broken=$out/inputs/spef
  mkdir -p "$broken"/{ipe_top,ipe_decoder,ipe_bank}
  for level in ipe_top ipe_decoder ipe_bank; do
    for file in 6_final.v 6_final.spef; do
      ln -s "$(realpath "$input/$level/$file")" "$broken/$level/$file"
    done
  done
  rm "$broken/ipe_bank/6_final.spef"
  awk '/^\*D_NET/ { count++ } count >= 1 && count <= 200 { next } { print }' \
    "$input/ipe_bank/6_final.spef" > "$broken/ipe_bank/6_final.spef"

  # the decoder's netlist left out
  missing=$out/inputs/netlist
  mkdir -p "$missing"
  cp -rP "$broken"/ipe_top "$missing"/
  mkdir -p "$missing"/{ipe_decoder,ipe_bank}
  ln -s "$(realpath "$input/ipe_decoder/6_final.spef")" "$missing/ipe_decoder/6_final.spef"
  ln -s "$(realpath "$input/ipe_bank/6_final.v")" "$missing/ipe_bank/6_final.v"
  ln -s "$(realpath "$input/ipe_bank/6_final.spef")" "$missing/ipe_bank/6_final.spef"

  for case in 'spef:unannotated drivers in u_bank' 'netlist:no netlist'; do
    name=${case%%:*}
    expected=${case#*:}
    echo "== broken $name"
    INPUT=$out/inputs/$name OUT=$out/$name SESSIONS=func/slow ESTIMATE=0 CLOCKS=propagated "$0" > "$out/$name.log" 2>&1
    result=$?
    grep -E '^(FAIL|CHECK)' "$out/$name.log"
    if [ $result -eq 0 ] || ! grep -q "^FAIL .*$expected" "$out/$name.log"; then
      echo "the check did not fail on the broken $name"
      status=1
    fi
  done
  if [ $status -eq 0 ]; then
    echo "BAD INPUT CAUGHT"
  fi
  exit $status
fi

rm -rf "$out"
mkdir -p "$out"

# sessions, one thread each
for session in $sessions; do
  mkdir -p "$out/$session"
  (
    MODE=${session%/*} CORNER=${session#*/} INPUT=$input OUT=$out/$session timeout 3600 \
      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/$session/session.log" 2>&1
    echo $? > "$out/$session/status"
  ) &
done
wait

# results
failures=()
fail() {
  echo "FAIL $session: $*"
  failures+=("$session: $*")
}

value() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print; found = 1 } END { exit !found }' "$out/$session/result.txt"
}

estimates=()
rows=()
paths=()
danglings=()
for session in $sessions; do
  log=$out/$session/session.log
  if [ "$(cat "$out/$session/status" 2>/dev/null)" != 0 ] || ! grep -qx done "$out/$session/result.txt" 2>/dev/null; then
    reason=$(value fail 2> /dev/null)
    [ -n "$reason" ] || grep -v 'Warning 1212' "$log" | tail -n 5
    fail "${reason:-session did not finish} (status $(cat "$out/$session/status" 2> /dev/null), see $log)"
    continue
  fi
  grep -E "^(Warning|Error).*((port|pin|cell|net|clock|instance|library)s? '.*' not found|no valid objects)" "$log" &&
    fail "constraints that match nothing"

  linked=$(grep -c '^linked ' "$out/$session/result.txt")
  [ "$linked" -eq 5 ] || fail "$linked of 5 partition instances linked"

  parasitics=$(value parasitics) || fail "no parasitics line"
  clocks=$(value clocks) || fail "no clocks line"
  estimate=
  if [ "$parasitics" = spef ]; then
    [ -s "$out/$session/annotation.rpt" ] || fail "no annotation report"
    dangling=$(value dangling_drivers) || fail "no dangling_drivers line"
    danglings+=("$session: $dangling")
    for level in ipe_top u_decoder u_bank0 u_bank1 u_bank2 u_bank3; do
      count=$(awk -v level=$level '$1 == "unannotated" && $2 == level { print $3 }' "$out/$session/result.txt")
      if ! [[ $count =~ ^[0-9]+$ ]]; then
        fail "no unannotated count for $level"
      elif [ "$count" -gt $unannotated_limit ]; then
        fail "$count unannotated drivers in $level, more than $unannotated_limit"
      fi
    done
  else
    estimate="no parasitics"
  fi
  [ "$clocks" = propagated ] || estimate="${estimate:+$estimate, }ideal clocks"
  [ -z "$estimate" ] || estimates+=("$session: $estimate")

  row="$(printf '%-6s %-6s' ${session%/*} ${session#*/})"
  for key in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps; do
    number=$(value $key)
    if ! [[ $number =~ ^-?[0-9]+\.[0-9]$ ]]; then
      fail "$key is '$number', not a number"
      number=?
    elif [[ $key == *wns* && $number == -* ]]; then
      fail "${key%%_*} slack $number ps"
    fi
    row+="$(printf ' %13s' "$number")"
  done

  untimed=$(value untimed)
  if ! [[ $untimed =~ ^[0-9]+$ ]]; then
    fail "untimed count is '$untimed', not a number"
  elif [ "$untimed" -gt 0 ]; then
    fail "$untimed endpoints or clock pins untimed, see $out/$session/untimed.rpt"
  fi
  row+="$(printf ' %8s' "$untimed")"
  rows+=("$row")

  for check in setup hold; do
    grep -q '^Startpoint' "$out/$session/$check.rpt" 2>/dev/null && grep -q 'slack (' "$out/$session/$check.rpt" ||
      fail "no path in $check.rpt"
    paths+=("$(printf '%-6s %-6s %-5s %s' ${session%/*} ${session#*/} $check "$(value ${check}_path | sed 's/ / to /')")")
  done
done

# summary
{
  echo "Flat timing of ipe_top from $input"
  echo
  printf '%-6s %-6s %13s %13s %13s %13s %8s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" untimed
  printf '%s\n' "${rows[@]}"
  echo
  echo "Slack in ps. Untimed counts endpoints and register clock pins that no check reaches."
  echo "Outputs that drive nothing (spares, the tree's dummy loads) have no wire to"
  echo "annotate and are left out of the unannotated counts: ${danglings[*]:-none read}."
  echo
  echo "Worst paths:"
  printf '%s\n' "${paths[@]}"
  if [ ${#estimates[@]} -gt 0 ]; then
    echo
    echo "Estimate only, not sign-off timing:"
    printf '  %s\n' "${estimates[@]}"
  fi
  if [ ${#failures[@]} -gt 0 ]; then
    echo
    echo "Failures:"
    printf '  %s\n' "${failures[@]}"
  fi
} > "$out/summary.txt"
cat "$out/summary.txt"

verdict=PASS
[ ${#estimates[@]} -eq 0 ] || verdict=ESTIMATE
[ ${#failures[@]} -eq 0 ] || verdict=FAIL
echo "CHECK $verdict" | tee -a "$out/summary.txt"
[ $verdict != FAIL ]
