#!/usr/bin/env bash
# Landing checks: sign-off groups on the sources, the bank through placement,
# early constraint checks at every level, the floorplan targets and revision
# B's function checks.
set -uo pipefail

threads=${THREADS:-8}
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$log/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$log/$name.log"
  fi
}

signoff_only() {
  local level=$1 groups=$2 cores=$3
  signoff run "signoff/$level.toml" --only "$groups" -j "$cores" --out "build/signoff/ci_${level}_function"
}

early() {
  local level=$1 input=$2
  signoff run "signoff/$level.toml" --early "$input" -j 2 --out "build/signoff/ci_${level}_early"
}

revb_function() {
  local status=0
  make revb-rtl || return 1
  signoff_only ipe_bank_revb lock,design,bench 2 || status=1
  signoff_only ipe_top_revb lock,design,bench 2 || status=1
  return $status
}

step lock signoff lock

# the function checks and the bank's flow side by side
make THREADS="$threads" ci-flow > "$log/flow.log" 2>&1 &
flow_job=$!
for level in ipe_top ipe_bank ipe_decoder; do
  step "function_$level" signoff_only "$level" lock,design,bench,coverage,mutants 6
done
echo "== flow"
if wait "$flow_job"; then
  passed=$((passed + 1))
  tail -n 5 "$log/flow.log"
else
  failed=$((failed + 1))
  failures+=(flow)
  tail -n 25 "$log/flow.log"
fi

# constraints of every level before routing, and revision B's function checks beside them
revb_function > "$log/function_revb.log" 2>&1 &
revb_job=$!
step synth_others make THREADS="$threads" decoder-synth top-synth
step early_ipe_bank early ipe_bank build/ipe_bank/3_place.odb
step early_ipe_decoder early ipe_decoder build/ipe_decoder/1_synth.v
step early_ipe_top early ipe_top build/ipe_top/1_synth.v
echo "== function_revb"
if wait "$revb_job"; then
  passed=$((passed + 1))
  grep "^SIGNOFF" "$log/function_revb.log"
else
  failed=$((failed + 1))
  failures+=(function_revb)
  tail -n 25 "$log/function_revb.log"
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
