#!/usr/bin/env python3
# Clock balance between hclk and clk

import argparse
import math
import sys

# Tolerance on the mean latency gap, in ps
# align_fabric_clock puts whole HB4xp67 cells of about 70 ps at SS (40 ps at
# FF) ahead of the hclk root and rounds the gap to the nearest cell, so an
# aligned tree lies within half a cell, 35 ps at SS and 20 ps at FF. Each
# tolerance adds 5 ps for the move from estimated to extracted wires (under
# 2 ps in r16) and stays well short of a whole cell, so a tree a cell off
# fails. A gap inside it leaves a crossing path short of shift hold by at
# most the gap plus the 8 ps hold uncertainty, less than one HB4xp67.
TOLERANCE_PS = {"slow": 40.0, "fast": 25.0}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

parser = argparse.ArgumentParser(description="hclk against clk mean register clock latency")
parser.add_argument("report", help="clock report of flow/scripts/clock_report.tcl")
parser.add_argument("--slow-tolerance", type=float, default=TOLERANCE_PS["slow"], help="ps at SS")
parser.add_argument("--fast-tolerance", type=float, default=TOLERANCE_PS["fast"], help="ps at FF")
args = parser.parse_args()
tolerance = {"slow": args.slow_tolerance, "fast": args.fast_tolerance}


def unreadable(reason):
    print(f"check_clock_balance: FAIL cannot read {args.report}: {reason}")
    sys.exit(2)


print(f"check_clock_balance: {args.report}, tolerance {tolerance['slow']:.1f} ps at SS, "
      f"{tolerance['fast']:.1f} ps at FF")

# Read the mean latency of each clock at each corner
# The column comes from the header, and every one of the four rows must be
# there once with a number, or the check fails.
try:
    with open(args.report) as report:
        lines = report.read().splitlines()
except OSError as error:
    unreadable(error.strerror)
header = lines[0].split() if lines else []
if header[:2] != ["clock", "corner"] or "mean_ps" not in header:
    unreadable("no header with clock, corner and mean_ps")
mean_column = header.index("mean_ps")
means = {}
for line in lines[1:]:
    fields = line.split()
    if len(fields) <= mean_column or fields[0] not in ("clk", "hclk") or fields[1] not in CORNER_NAMES:
        continue
    key = (fields[0], fields[1])
    if key in means:
        unreadable(f"two rows for {fields[0]} at {fields[1]}")
    try:
        means[key] = float(fields[mean_column])
    except ValueError:
        means[key] = math.nan
    if not math.isfinite(means[key]):
        unreadable(f"mean '{fields[mean_column]}' of {fields[0]} at {fields[1]} is no number")
for clock in ("clk", "hclk"):
    for corner in CORNER_NAMES:
        if (clock, corner) not in means:
            unreadable(f"no row for {clock} at {corner}")

# Compare at each corner
misses = []
for corner, name in CORNER_NAMES.items():
    gap = means[("hclk", corner)] - means[("clk", corner)]
    verdict = "within" if abs(gap) <= tolerance[corner] else "outside"
    print(f"check_clock_balance: {name} mean latency clk {means[('clk', corner)]:.1f} ps, "
          f"hclk {means[('hclk', corner)]:.1f} ps, hclk - clk {gap:+.1f} ps, {verdict} {tolerance[corner]:.1f} ps")
    if verdict == "outside":
        misses.append(f"{name} {gap:+.1f} ps")

if misses:
    print(f"check_clock_balance: FAIL hclk - clk mean latency outside the tolerance: {', '.join(misses)}")
    sys.exit(1)
print("check_clock_balance: PASS hclk and clk mean latency within the tolerance at SS and FF")
