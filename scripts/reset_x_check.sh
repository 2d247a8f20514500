#!/usr/bin/env bash
# Four-state reset simulation of ipe_top in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/.."

# "bad" removes the reset of the result buffer's fill count, which must fail
mode=${1:-good}
out=build/checks/reset_x_$mode
rm -rf "$out"
mkdir -p "$out/rtl"

finish() {
  echo "CHECK $1"
  [ "$1" = PASS ]
}

# run-time copy of the RTL and the macro models
cp rtl/common/*.sv rtl/decoder/*.sv rtl/bank/*.sv rtl/top/*.sv tb/macros/*.sv "$out/rtl/"

# Icarus 13 reads neither array parameters nor a conditional between enum
# values without a cast, so the copy gets equivalent forms of those lines.
sed -i -E 's/localparam logic \[7:0\]\[31:0\] GROUPS = /wire [7:0][31:0] GROUPS = /' "$out/rtl/ipe_decoder_hash.sv"
sed -i -E -e "s/localparam logic \[7:0\] POLYNOMIAL \[WAYS\] = '\{(.*)\};/localparam logic [8 * WAYS - 1:0] POLYNOMIAL = {\1};/" \
  -e 's/POLYNOMIAL\[way\]/POLYNOMIAL[8 * (WAYS - 1 - way) +: 8]/' "$out/rtl/ipe_decoder_lookup.sv"
sed -i -E "s/^(\s*state(_step)? <?= )([^;]*\?[^;]*);/\1state_t'(\3);/" "$out/rtl/ipe_decoder_channel.sv"
sed -i -E "s/^(\s*state <= )([^;]*\?[^;]*);/\1config_state_t'(\2);/" "$out/rtl/ipe_decoder_config.sv"
for file in "$out"/rtl/*.sv; do
  name=$(basename "$file")
  source_file=$(ls rtl/*/"$name" tb/macros/"$name" 2>/dev/null | head -1)
  if ! cmp -s "$file" "$source_file"; then
    echo "workaround in $name:"
    diff "$source_file" "$file" | grep '^>' | sed 's/^> */  /'
  fi
done

if [ "$mode" = bad ]; then
  sed -i '/count <= 2.d0;/d' "$out/rtl/ipe_top_result_skid.sv"
  if cmp -s "$out/rtl/ipe_top_result_skid.sv" rtl/top/ipe_top_result_skid.sv; then
    echo "bad input not made: no reset of count in ipe_top_result_skid"
    finish FAIL
    exit
  fi
  echo "bad input: reset of count removed from ipe_top_result_skid"
elif [ "$mode" != good ]; then
  echo "unknown mode $mode"
  finish FAIL
  exit
fi

# compile
files=("$out/rtl/ipe_pkg.sv")
for file in "$out"/rtl/*.sv; do
  [ "$(basename "$file")" = ipe_pkg.sv ] || files+=("$file")
done
if ! timeout 300 iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "${files[@]}" tests/cases/reset_x_tb.sv \
    > "$out/compile.log" 2>&1; then
  grep -v 'constant selects in always' "$out/compile.log" | tail -20
  echo "compile failed, see $out/compile.log"
  finish FAIL
  exit
fi

# simulate
timeout 600 vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -v '^VCD\|\$finish called' "$out/simulation.log"
if [ $status -ne 0 ]; then
  echo "simulation ended with status $status"
  finish FAIL
elif [ "$(tail -n 5 "$out/simulation.log" | grep -c '^RESULT PASS$')" -eq 1 ]; then
  finish PASS
else
  finish FAIL
fi
