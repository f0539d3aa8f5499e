#!/bin/sh
# SRAM clock gate unit test: the good run must pass, and the run with the
# clock enable cut one cycle short must stop at the wrapper's assertion.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit}/sram_gate
mkdir -p "$work"
cd "$root"

echo "sram_gate: build"
if ! verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-UNUSEDSIGNAL --assert \
    --top-module tb_sram_gate -Mdir "$work/obj" \
    rtl/zo_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v \
    rtl/zo_sram_256x128.sv "$here/tb_sram_gate.sv" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "sram_gate: FAIL (build)"
  exit 1
fi

status=0
"$work/obj/Vtb_sram_gate" > "$work/good.log" 2>&1
rc=$?
cat "$work/good.log" | grep -v '^- '
if [ $rc -ne 0 ] || ! grep -q 'PASS$' "$work/good.log" || grep -q 'ce_in high with the clock gate closed' "$work/good.log"; then
  echo "sram_gate: the good run failed"
  status=1
fi

"$work/obj/Vtb_sram_gate" +cut > "$work/cut.log" 2>&1
rc=$?
if [ $rc -ne 0 ] && grep -q 'ce_in high with the clock gate closed' "$work/cut.log"; then
  echo "sram_gate: the enable cut one cycle short stopped the run at the assertion, as expected"
else
  grep -v '^- ' "$work/cut.log" | tail -5
  echo "sram_gate: the enable cut one cycle short was not caught"
  status=1
fi

if [ $status -eq 0 ]; then echo "sram_gate: PASS"; else echo "sram_gate: FAIL"; fi
exit $status
