#!/bin/bash
# zo_fft unit test
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$repo/build/unit}/fft
vectors=$build/vectors
mkdir -p "$build"

echo "generating vectors in $vectors"
python3 "$repo/tests/unit/fft/make_vectors.py" "$vectors" || { echo "FAIL: vectors"; exit 1; }

echo "building testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module zo_fft_tb --Mdir "$build/obj_zo_fft_tb" -o zo_fft_tb \
  "$repo/rtl/zo_clock_gate.sv" \
  "$repo/tb/models/ICGx1_ASAP7_75t_L.v" \
  "$repo/tb/models/fakeram_256x128.v" \
  "$repo/rtl/zo_sram_256x128.sv" \
  "$repo/rtl/zo_fft_coarse_rom.sv" \
  "$repo/rtl/zo_fft_fine_rom.sv" \
  "$repo/rtl/zo_fft_twiddle.sv" \
  "$repo/rtl/zo_fft_cmul.sv" \
  "$repo/rtl/zo_fft.sv" \
  "$here/zo_fft_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "FAIL: build"; exit 1; }

passed=0
failed=0
while read -r name args; do
  [ -z "$name" ] && continue
  echo "case $name"
  # shellcheck disable=SC2086
  "$build/obj_zo_fft_tb/zo_fft_tb" $args +input="$vectors/${name}_in.hex" \
    +expect="$vectors/${name}_out.hex" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log" | grep -v '^\$finish' | sed 's/^/  /;s/^    /  /'
  if grep -q '^  PASS' "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$vectors/cases.txt"

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
