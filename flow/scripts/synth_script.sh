#!/usr/bin/env bash
# Synthesis script with clock gating
set -euo pipefail

stock=${FLOW_HOME:-/opt/orfs/flow}/scripts/synth.tcl
target=$1
marker="# Technology mapping of flip-flops"
top='hierarchy -check -top $::env(DESIGN_NAME)'

# Check the insertion points
if ! grep -q "^$marker" "$stock"; then
  echo "synth_script: '$marker' not found in $stock" >&2
  exit 1
fi
if ! grep -qxF "$top" "$stock"; then
  echo "synth_script: '$top' not found in $stock" >&2
  exit 1
fi

# Insert memory mapping after the top is set, and clock gating ahead of flop mapping
# The memory passes of synth would widen register arrays, drop their constant
# bits and pull address registers into table read ports, so that flops lose the
# names of the RTL's registers. Every memory therefore becomes flops first.
# ORFS has no hook between its adder mapping and dfflibmap. Enables of fewer
# than four flops stay as muxes, because an ICG costs more than it saves there.
mkdir -p "$(dirname "$target")"
awk -v marker="$marker" -v top="$top" '
  index($0, marker) == 1 {
    print "# Clock gates from flop enables"
    print "clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4"
    print "opt_clean"
    print ""
  }
  { print }
  $0 == top {
    print ""
    print "# Map register arrays and tables to flops, one word each"
    print "memory_collect"
    print "memory_map"
    print "opt_clean"
  }
' "$stock" > "$target.tmp"
mv "$target.tmp" "$target"
echo "synth_script: wrote $target"
