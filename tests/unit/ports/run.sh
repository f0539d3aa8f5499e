#!/usr/bin/env bash
# Memory ports and register path unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit}/ports
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$work"
failed=0

# Build one testbench
build() {
  local top=$1
  shift
  echo "ports: building $top"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
      --top-module "$top" --Mdir "$work/$top" "$@" "$here/$top.sv" > "$work/$top.build.log" 2>&1; then
    tail -30 "$work/$top.build.log"
    echo "ports: FAIL ($top build)"
    exit 1
  fi
}

build tb_mem_rd "$root/rtl/zo_mem_rd_fifo.sv" "$root/rtl/zo_mem_rd_stream.sv" "$root/rtl/zo_mem_rd.sv"
build tb_mem_wr "$root/rtl/zo_mem_wr.sv"
build tb_regs "$root/rtl/zo_reset_sync.sv" "$root/rtl/zo_sync.sv" "$root/rtl/zo_ahb_regs.sv" \
  "$root/rtl/zo_cdc.sv" "$root/rtl/zo_core_regs.sv"
build tb_fabric_reset "$root/rtl/zo_reset_sync.sv" "$root/rtl/zo_sync.sv" "$root/rtl/zo_ahb_regs.sv" \
  "$root/rtl/zo_cdc.sv" "$root/rtl/zo_core_regs.sv"

# Run each testbench with every seed
for top in tb_mem_rd tb_mem_wr tb_regs tb_fabric_reset; do
  for seed in $seeds; do
    echo "ports: running $top, seed $seed"
    log=$work/$top.$seed.log
    "$work/$top/V$top" +verilator+seed+"$seed" > "$log" 2>&1 || true
    grep "^$top:" "$log" || true
    if grep -q "^$top: PASS" "$log"; then
      echo "ports: $top seed $seed PASS"
    else
      echo "ports: $top seed $seed FAIL"
      failed=1
    fi
  done
done

if [ "$failed" -eq 0 ]; then
  echo "ports: PASS"
else
  echo "ports: FAIL"
  exit 1
fi
