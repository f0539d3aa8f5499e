#!/bin/sh
# Sequencer, CORDIC and loops unit tests

set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${UNIT_BUILD:-$ROOT/build/unit}/control
mkdir -p "$BUILD"
cd "$ROOT"

# Make the loop vectors from the model, and go on to the RTL when only the
# model's directed loads differ from the specification (exit code 2)
echo "control: vectors"
status=0
python3 "$HERE/make_vectors.py" --out "$BUILD/vectors"
rc=$?
if [ $rc -eq 2 ]; then
  status=1
elif [ $rc -ne 0 ]; then
  echo "control: FAIL (vectors)"
  exit 1
fi

for bench in zo_seq_tb zo_cordic_tb zo_loops_tb; do
  echo "control: build $bench"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl \
      --top-module "$bench" -Mdir "$BUILD/$bench" \
      rtl/zo_pkg.sv rtl/zo_clock_gate.sv rtl/zo_cordic.sv rtl/zo_loops.sv rtl/zo_seq.sv \
      tb/models/ICGx1_ASAP7_75t_L.v "$HERE/$bench.sv" > "$BUILD/$bench.build.log" 2>&1; then
    echo "control: $bench does not build, see $BUILD/$bench.build.log"
    status=1
    continue
  fi
  echo "control: run $bench"
  "$BUILD/$bench/V$bench" +vectors="$BUILD/vectors" | grep -v '^- ' | tee "$BUILD/$bench.log"
  if ! grep -q ' PASS$' "$BUILD/$bench.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "control: PASS"
else
  echo "control: FAIL"
fi
exit $status
