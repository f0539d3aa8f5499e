#!/bin/sh
# P1 detector unit test

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit}/p1
mkdir -p "$work"
cd "$root"

# Make the vectors from the model, and go on to the RTL when only the
# model's reports differ from the expected ones (exit code 2)
echo "p1: vectors"
status=0
python3 "$here/vectors.py" --out "$work/vectors"
rc=$?
if [ $rc -eq 2 ]; then
  status=1
elif [ $rc -ne 0 ]; then
  echo "p1: FAIL (vectors)"
  exit 1
fi

# Build the testbench
echo "p1: build"
if ! verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-LATCH -Wno-UNUSEDSIGNAL \
    --top-module tb_p1 -Mdir "$work/obj" \
    rtl/zo_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v \
    tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    rtl/zo_sram_256x64.sv rtl/zo_sram_256x128.sv \
    rtl/zo_p1_octant.sv rtl/zo_p1_shift.sv rtl/zo_p1_conjugate_product.sv \
    rtl/zo_p1_combine.sv rtl/zo_p1.sv "$here/tb_p1.sv" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "p1: FAIL (build)"
  exit 1
fi

# Run with several gap rates on the sample stream
for gaps in 0 30 80; do
  echo "p1: run with ${gaps}% gaps"
  "$work/obj/Vtb_p1" +vectors="$work/vectors" +gaps="$gaps" | grep -v '^- ' | tee "$work/run_$gaps.log"
  if ! grep -q ' PASS$' "$work/run_$gaps.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "p1: PASS"
else
  echo "p1: FAIL"
fi
exit $status
