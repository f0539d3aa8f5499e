#!/bin/sh
# Scan shift simulation of a stitched netlist
# Exits with 1 when a chain differs from the report, and with 2 when nothing
# was simulated.

set -u
if [ $# -ne 3 ]; then
  echo "usage: run.sh NETLIST CHAIN_REPORT BUILD_DIR"
  exit 2
fi
NETLIST=$1
REPORT=$2
BUILD=$3
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
LIBERTY=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$BUILD"

# Make cell models from the Liberty views
# Yosys gives each cell its function. It models no clock gate, so the
# project's own ICG model and SRAM models are added.
if [ ! -s "$BUILD/cells.v" ]; then
  echo "scan_shift: cell models from $LIBERTY"
  : > "$BUILD/liberty.ys"
  for flavour in LVT SLVT; do
    for group in AO_${flavour}_TT_nldm_211120 INVBUF_${flavour}_TT_nldm_220122 OA_${flavour}_TT_nldm_211120 \
                 SIMPLE_${flavour}_TT_nldm_211120 SEQ_${flavour}_TT_nldm_220123; do
      file=$LIBERTY/asap7sc7p5t_$group.lib
      if [ ! -f "$file" ]; then
        gunzip -c "$file.gz" > "$BUILD/$group.lib" || exit 2
        file=$BUILD/$group.lib
      fi
      echo "read_liberty -ignore_miss_func $file" >> "$BUILD/liberty.ys"
    done
  done
  echo "write_verilog -noattr $BUILD/cells.v" >> "$BUILD/liberty.ys"
  if ! yosys -q -s "$BUILD/liberty.ys" > "$BUILD/liberty.log" 2>&1; then
    echo "scan_shift: FAIL, no cell models, see $BUILD/liberty.log"
    rm -f "$BUILD/cells.v"
    exit 2
  fi
  rm -f "$BUILD"/*.lib
fi

# Check that every cell of the netlist has a model
MODELS="$BUILD/cells.v $ROOT/tb/models/ICGx1_ASAP7_75t_L.v $ROOT/tb/models/ICGx3_ASAP7_75t_L.v $ROOT/tb/models/ICGx3_ASAP7_75t_SL.v $ROOT/tb/models/fakeram_256x128.v $ROOT/tb/models/fakeram_256x64.v"
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $MODELS | sort -u > "$BUILD/modelled.txt"
sed -n 's/^ \([A-Za-z][A-Za-z0-9_]*\) .*(.*/\1/p' "$NETLIST" | sort -u | comm -23 - "$BUILD/modelled.txt" > "$BUILD/unmodelled.txt"
if [ -s "$BUILD/unmodelled.txt" ]; then
  echo "scan_shift: FAIL, cells without a model: $(tr '\n' ' ' < "$BUILD/unmodelled.txt")"
  exit 2
fi

# Build the testbench with the netlist
BINARY=$BUILD/obj/Vscan_shift_tb
if [ ! -x "$BINARY" ] || [ "$NETLIST" -nt "$BINARY" ] || [ "$HERE/scan_shift_tb.sv" -nt "$BINARY" ]; then
  echo "scan_shift: build $NETLIST"
  start=$(date +%s)
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
      -Mdir "$BUILD/obj" "$NETLIST" $MODELS "$HERE/scan_shift_tb.sv" > "$BUILD/build.log" 2>&1; then
    echo "scan_shift: FAIL, the netlist does not build, see $BUILD/build.log"
    exit 2
  fi
  echo "scan_shift: built in $(( $(date +%s) - start )) s"
fi

# Shift through every chain
echo "scan_shift: shift with $REPORT"
"$BINARY" +chains="$REPORT" > "$BUILD/shift.log" 2>&1
grep '^scan_shift' "$BUILD/shift.log"
if grep -q '^scan_shift: PASS$' "$BUILD/shift.log"; then
  exit 0
fi
if grep -q '^scan_shift: chain .* FAIL ' "$BUILD/shift.log"; then
  exit 1
fi
echo "scan_shift: FAIL, the simulation did not finish, see $BUILD/shift.log"
exit 2
