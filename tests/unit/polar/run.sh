#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/polar/unit
mkdir -p "$work"
python3 "$root/tests/unit/polar/gen_cases.py" --out "$work/cases.txt" --seed "${SEED:-1}" --per-length "${CASES:-6}"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module polar_decoder_tb -Mdir "$work/obj" \
  "$root/rtl/eridanus_pkg.sv" "$root"/rtl/polar_*.sv "$root/rtl/sram_128x64.sv" "$root/rtl/clock_gate.sv" \
  "$root/sim/fakeram7_128x64.sv" "$root/tests/unit/polar/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/polar/polar_decoder_tb.sv" > "$work/build.log"
cd "$root"
"$work/obj/Vpolar_decoder_tb" +cases="$work/cases.txt"
