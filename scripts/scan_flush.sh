#!/usr/bin/env bash
# Scan flush of the placed netlists in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/.."

# "bad" flushes the bank with one scan connection broken, which must fail.
# STAGE names another database than 3_place, such as 5_route.
mode=${1:-good}
shift || true
case $mode in
  good) levels=${*:-ipe_bank ipe_decoder ipe_top} ;;
  bad) levels=${*:-ipe_bank} ;;
  *) echo "unknown mode $mode"; echo "CHECK FAIL"; exit 1 ;;
esac
out=build/checks/scan_$mode
rm -rf "$out"
mkdir -p "$out"

finish() {
  echo "CHECK $1"
  [ "$1" = PASS ]
}

# netlists and traced chains, partitions first for the top's stubs
traced=$levels
case " $levels " in
  *" ipe_top "*) traced="ipe_bank ipe_decoder ipe_top" ;;
esac
for level in $traced; do
  mkdir -p "$out/$level"
  broken=0
  if [ "$mode" = bad ] && [ "$level" = ipe_bank ]; then
    broken=1
  fi
  echo "== $level"
  if ! BLOCK=$level OUT=$out/$level BREAK=$broken STAGE=${STAGE:-3_place} timeout 600 openroad -no_init -exit -threads 1 scripts/scan_flush.tcl \
      > "$out/$level/trace.log" 2>&1 || [ ! -s "$out/$level/$level.v" ]; then
    grep -v '^OpenROAD\|^Features\|license' "$out/$level/trace.log" | tail -20
    finish FAIL
    exit
  fi
  grep -E '^(chain|scan flops|bad input|FAIL)' "$out/$level/trace.log"
  awk '{print "    used[" $1 "] = 1; length[" $1 "] = " $2 "; invert[" $1 "] = " $3 ";"}' \
    "$out/$level/chains.txt" > "$out/$level/chains.svh"
done

# Cell functions come from the typical Liberty files. Yosys leaves out the
# integrated clock gate, so its model is written here: a latch open while CLK
# is low holds ENA or SE, and GCLK is CLK and the latch.
timeout 600 yosys -q -p "$(for file in build/lib/asap7sc7p5t_*_TT_nldm_*.lib; do
  echo -n "read_liberty -ignore_miss_func $file; "; done) write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
if [ ! -s "$out/cells.v" ]; then
  echo "no cell models from build/lib, see $out/cells.log"
  finish FAIL
  exit
fi
for master in $(grep -ho '^ *ICG[A-Za-z0-9_]*' "$out"/*/*.v | sort -u); do
  cat <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$out/clock_gates.v"

# the partitions are empty modules in the top's flush
case " $levels " in
  *" ipe_top "*)
    for level in ipe_bank ipe_decoder; do
      awk '/^module/ { header = 1 } header { print } header && /^$/ { exit }' "$out/$level/$level.v"
      echo "endmodule"
    done > "$out/partition_stubs.v" ;;
esac

# flush, one simulation a level, three at a time at most
jobs=()
for level in $levels; do
  width=$(grep -oE 'input \[([0-9]+):0\] scan_in;' "$out/$level/$level.v" | grep -oE '[0-9]+' | head -1)
  defines=(-DDUT=$level -DSCAN_WIDTH=$((width + 1)))
  files=("$out/$level/$level.v" "$out/cells.v" "$out/clock_gates.v" tb/macros/*.sv)
  if [ "$level" = ipe_top ]; then
    defines+=(-DREG_CLOCK)
    files+=("$out/partition_stubs.v")
  fi
  (
    timeout 600 iverilog -g2012 "${defines[@]}" -I "$out/$level" -o "$out/$level/flush.vvp" -s scan_flush_tb \
      tests/cases/scan_flush_tb.sv "${files[@]}" > "$out/$level/compile.log" 2>&1 &&
    timeout 1200 vvp -n "$out/$level/flush.vvp" > "$out/$level/flush.log" 2>&1
    echo $? > "$out/$level/status"
  ) &
  jobs+=($!)
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    sleep 2
  done
done
wait "${jobs[@]}"

# results
failed=0
for level in $levels; do
  echo "== $level flush"
  if [ "$(cat "$out/$level/status" 2>/dev/null)" != 0 ]; then
    tail -n 20 "$out/$level/compile.log" "$out/$level/flush.log" 2>/dev/null
    echo "simulation of $level did not finish"
    failed=1
  else
    grep -v '\$finish called' "$out/$level/flush.log"
    [ "$(tail -n 3 "$out/$level/flush.log" | grep -c '^RESULT PASS$')" -eq 1 ] || failed=1
  fi
done
if [ $failed -eq 0 ]; then
  finish PASS
else
  finish FAIL
fi
