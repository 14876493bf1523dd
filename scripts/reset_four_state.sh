#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

out=build/reset_four_state
mkdir -p "$out"

# FILE LIST
# RESET_FOUR_STATE_FILES can name a list of RTL files, one a line, to run in
# place of the list in designs/mmtp.json.
if [[ -n ${RESET_FOUR_STATE_FILES:-} ]]; then
  cp "$RESET_FOUR_STATE_FILES" "$out/files.txt"
else
  python3 -c 'import json; print("\n".join(json.load(open("designs/mmtp.json"))["files"]))' > "$out/files.txt"
fi
mapfile -t rtl_files < "$out/files.txt"
if (( ${#rtl_files[@]} == 0 )); then
  echo "reset_four_state: FAIL, empty file list" >&2
  exit 1
fi

# COMPILE
# The kit's cell models are read in place for the clock gate cell, and the
# default time unit is set because the RTL files carry none.
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
echo "+timescale+1ns/1ps" > "$out/command.txt"
rm -f "$out/reset_four_state.vvp"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -c "$out/command.txt" \
  -s reset_four_state_tb -o "$out/reset_four_state.vvp" \
  "${rtl_files[@]}" \
  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tests/reset_four_state_tb.sv \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  2> "$out/compile.log" || { cat "$out/compile.log" >&2; echo "reset_four_state: FAIL, compile" >&2; exit 1; }
echo "iverilog: $(grep -c 'sorry: constant selects' "$out/compile.log" || true) notes on always_* sensitivity, see $out/compile.log"
grep -v 'sorry: constant selects' "$out/compile.log" || true

# RUN
# The bench has its own watchdog, and the time-out here catches a hang in
# zero simulated time.
timeout 120 vvp -n "$out/reset_four_state.vvp" | tee "$out/reset_four_state.log"
if ! grep -qx "reset_four_state: PASS" "$out/reset_four_state.log"; then
  echo "reset_four_state: FAIL, no pass line" >&2
  exit 1
fi
