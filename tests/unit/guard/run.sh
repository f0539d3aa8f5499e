#!/usr/bin/env bash
# Guard correlator unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit}/guard
mkdir -p "$work"

# Generate vectors from the model, and go on to the RTL when only the
# model's results break the stated bounds (exit code 2)
echo "guard: generating vectors"
model_ok=1
rc=0
python3 "$here/vectors.py" --out "$work/vectors" || rc=$?
if [ $rc -eq 2 ]; then
  model_ok=0
elif [ $rc -ne 0 ]; then
  echo "guard: FAIL (vectors)"
  exit 1
fi

# Build the testbench
echo "guard: building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_guard --Mdir "$work/obj" \
  "$root/rtl/zo_pkg.sv" "$root/rtl/zo_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
  "$root/rtl/zo_guard.sv" "$here/tb_guard.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "guard: FAIL (build)"
  exit 1
}

# Run it
echo "guard: running"
"$work/obj/Vtb_guard" +vectors="$work/vectors" | tee "$work/run.log"
# Run it again in four states
echo "guard: running in Icarus"
iverilog -g2012 -o "$work/tb_guard.vvp" "$root/rtl/zo_pkg.sv" "$root/rtl/zo_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
  "$root/rtl/zo_guard.sv" "$here/tb_guard.sv"
vvp -n "$work/tb_guard.vvp" +vectors="$work/vectors" > "$work/run_icarus.log"
tail -2 "$work/run_icarus.log" | head -1

if [ $model_ok -eq 1 ] && grep -q "tb_guard: PASS" "$work/run.log" && grep -q "tb_guard: PASS" "$work/run_icarus.log"; then
  echo "guard: PASS"
else
  echo "guard: FAIL"
  exit 1
fi
