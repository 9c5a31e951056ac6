#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/polar/unit
mkdir -p "$work"
python3 "$root/tests/unit/polar/gen_cases.py" --out "$work/cases.txt" --seed "${SEED:-1}" --per-length "${CASES:-6}"
binary=$(python3 "$root/tools/unit_sim.py" --top polar_decoder_tb --dir "$work/obj" \
  "$root/rtl/eridanus_pkg.sv" "$root"/rtl/polar_*.sv "$root/rtl/sram_128x64.sv" "$root/rtl/clock_gate.sv" \
  "$root/sim/fakeram7_128x64.sv" "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/polar/polar_decoder_tb.sv")
cd "$root"

# The bench ends with $finish whether it passes or not, so its verdict is read from the log.
status=0
"$binary" +cases="$work/cases.txt" > "$work/run.log" || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$work/run.log"; then
  echo "POLAR RTL UNIT FAIL (bench exit $status)" >&2
  exit 1
fi
