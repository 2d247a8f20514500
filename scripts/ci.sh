#!/usr/bin/env bash
# Landing checks: sign-off groups on the sources, the bank through placement,
# early constraint checks at every level and the floorplan targets.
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

# constraints of every level before routing
step synth_others make THREADS="$threads" decoder-synth top-synth
step early_ipe_bank early ipe_bank build/ipe_bank/3_place.odb
step early_ipe_decoder early ipe_decoder build/ipe_decoder/1_synth.v
step early_ipe_top early ipe_top build/ipe_top/1_synth.v

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
