#!/bin/sh
# An ECO on a routed database: edits, a route of the changed nets, the database
set -e
: "${BLOCK:?}" "${ECO_FROM:?}" "${ECO_SCRIPT:?}" "${ECO_DIR:?}" "${ECO_OUT:?}"
openroad=${OPENROAD:-openroad -no_init -exit}
python=${PYTHON_EXE:-python3}
rounds=${ECO_ROUNDS:-8}
rm -rf "$ECO_DIR"
mkdir -p "$ECO_DIR"

run() {
  log=$ECO_DIR/$1.log
  shift
  $openroad "$@" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
}

run extract flow/eco_extract.tcl
run edit flow/eco_edit.tcl
cp "$ECO_DIR/nets.txt" "$ECO_DIR/nets_all.txt"
grep "^changed nets" "$ECO_DIR/edit.log"

# Edits that change no net leave the routed database as it is.
if [ -z "$ECO_ROUTE_ALL" ] && ! grep -q . "$ECO_DIR/nets.txt"; then
  cp "$ECO_DIR/patched.odb" "$ECO_OUT"
  echo "eco route: no net changed, $ECO_OUT written as the edits left it"
  exit 0
fi

# A change that may move the base layers can route the whole level again.
if [ -n "$ECO_ROUTE_ALL" ]; then
  run route_all flow/eco_route_all.tcl
  grep "Number of violations" "$ECO_DIR/route_all.log" | tail -1
  if [ -s "$ECO_DIR/route.drc.rpt" ]; then
    echo "eco route: violations left in $ECO_DIR/route.drc.rpt"
    exit 1
  fi
  grep "^nets left unrouted" "$ECO_DIR/route_all.log" || { echo "eco route: no count of unrouted nets"; exit 1; }
  if ! grep -q . "$ECO_DIR/nets.txt"; then
    echo "eco route: $ECO_OUT written"
    exit 0
  fi
  # the nets that the whole route left unrouted, in rounds of their own
  cp "$ECO_DIR/nets.txt" "$ECO_DIR/nets_all.txt"
fi

round=1
while :; do
  export ECO_ROUND=$round
  run route_$round flow/eco_route.tcl
  grep "Number of violations" "$ECO_DIR/route_$round.log" | tail -1
  $python flow/def_splice.py "$ECO_DIR/patched.def" "$ECO_DIR/routed.def" "$ECO_DIR/nets.txt" "$ECO_DIR/spliced.def"
  run load_$round flow/eco_load.tcl
  run check_$round flow/eco_check.tcl
  grep "^violations on changed nets" "$ECO_DIR/check_$round.log"
  if grep -q "^violations on changed nets 0," "$ECO_DIR/check_$round.log"; then break; fi
  cp "$ECO_DIR/check.rpt" "$ECO_DIR/check_$round.rpt"
  if [ "$round" -ge "$rounds" ]; then
    echo "eco route: violations left after $round rounds, listed in $ECO_DIR/check_$round.rpt"
    exit 1
  fi
  round=$((round + 1))
done
echo "eco route: $ECO_OUT written after $round rounds"
