"""Power of a sign-off run by part, from its power/instances.tsv.

Reads the per-instance power table that `signoff run` writes (power/
instances.tsv), its activity annotation (activity/activity.tcl) and its
report.json, and prints:
  - the report's groups (clock, sequential, combinational, macro, leakage);
  - the clock network by part: root and trunk buffers, leaf drivers of the
    tree, clock gates and their clones, the balancing step's leaf drivers
    (BUFx6f) and delay cells (HB*), the hclk delay cells, and the SRAM clock
    buffers, each with its cells, internal and switching power and share;
    the flop and latch clock pins are loads of those cells, so their pin
    capacitance is inside the switching power of the part that drives them;
  - each SRAM with its clock edges per second and the share of cycles in
    which its ce_in is high;
  - the hold buffers (instances named hold*) and the SLVT cells' leakage;
  - the enable duty of the clock gates (clones share their gate's enable).
The clock parts must add up to the report's clock_power_mw within 0.5%, or
the script fails: a cell that it does not place in a part is then missing.

Usage: python3 power_breakdown.py SIGNOFF_RUN_FOLDER
"""

import json
import re
import sys
from collections import defaultdict

PARTS = [
    ("root and trunk buffers", lambda n, c: re.match(r"clkbuf_\d+(_\d+)*(__f)?_(clk|hclk)$", n)),
    ("leaf drivers of the tree", lambda n, c: n.startswith("clkbuf_leaf_")),
    ("clock gates and clones", lambda n, c: c.startswith("ICG")),
    ("balancing leaf drivers (BUFx6f)", lambda n, c: n.startswith("clock_delay_") and c.startswith("BUF")),
    ("balancing delay cells (HB)", lambda n, c: n.startswith("clock_delay_") and c.startswith("HB")),
    ("hclk delay cells", lambda n, c: n.startswith("hclk_delay_")),
    ("SRAM clock buffers", lambda n, c: re.search(r"_u_macro_clock\d*$", n)),
]


def main(folder):
    report = json.load(open(f"{folder}/report.json"))
    figures = report["figures"]
    rows = []
    with open(f"{folder}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: line {number} has {len(fields)} fields")
            name, cell = fields[0].split("/")[-1], fields[1]
            rows.append((fields[0], name, cell, *map(float, fields[2:])))
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(f"{folder}/activity/activity.tcl") as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

    mw = 1e3
    print(f"report: power {figures['power_mw']:.2f} mW = clock {figures['clock_power_mw']:.2f} + sequential "
          f"{figures['sequential_power_mw']:.2f} + combinational {figures['combinational_power_mw']:.2f} + macros "
          f"{figures['macro_power_mw']:.2f} (leakage {figures['leakage_power_mw']:.2f} of it, all groups)")

    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for path, name, cell, internal, switching, leakage, total in rows:
        for part, test in PARTS:
            if test(name, cell):
                entry = parts[part]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += total
                break
    clock = sum(entry[3] for entry in parts.values())
    print(f"\nclock network by part (sum {clock * mw:.2f} mW, report {figures['clock_power_mw']:.2f} mW)")
    print(f"  {'part':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'total':>8s} {'share':>6s}")
    for part, _ in PARTS:
        cells, internal, switching, total = parts[part]
        print(f"  {part:34s} {cells:7d} {internal * mw:9.3f} {switching * mw:9.3f} {total * mw:8.3f} "
              f"{100 * total / clock if clock else 0:5.1f}%")
    ok = abs(clock * mw - figures["clock_power_mw"]) <= 0.005 * figures["clock_power_mw"]

    print("\nSRAMs (clock edges per second at the macro pin, share of cycles with ce_in high)")
    for path, name, cell, internal, switching, leakage, total in rows:
        if not cell.startswith("fakeram"):
            continue
        key = path.replace("/", ".")
        edges = activity.get(f"{key}.clk", (float("nan"), 0))[0] / 2
        duty = activity.get(f"{key}.ce_in", (0, float("nan")))[1]
        print(f"  {path:28s} {cell:16s} {total * mw:6.3f} mW (internal {internal * mw:.3f}, leakage "
              f"{leakage * mw:.3f})  {edges / 1e6:7.1f} M edges/s  ce_in {100 * duty:5.1f}%")

    hold = [row for row in rows if re.match(r"hold\d+$", row[1])]
    print(f"\nhold buffers: {len(hold)} cells, {sum(r[6] for r in hold) * mw:.3f} mW")
    logic = [row for row in rows if not re.match(r"(FILLER|TAPCELL|DECAP|fakeram)", row[2])]
    slvt = [row for row in logic if row[2].endswith("_SL")]
    print(f"SLVT cells: {len(slvt)} of {len(logic)} (fill, taps and SRAMs left out), leakage "
          f"{sum(r[5] for r in slvt) * mw:.3f} mW of {sum(r[5] for r in logic) * mw:.3f} mW")

    gates = {}
    for path, name, cell, *_ in rows:
        if cell.startswith("ICG"):
            base = re.sub(r"_clone\d+$", "", path)
            duty = activity.get(f"{path.replace('/', '.')}.ENA")
            if duty is not None:
                gates.setdefault(base, duty[1])
    duties = sorted(gates.values())
    if duties:
        bins = [(0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)]
        text = ", ".join(f"{sum(1 for d in duties if low <= d < high)} at {100 * low:g}-{min(100, 100 * high):g}%"
                         for low, high in bins)
        print(f"clock gate enables: {len(duties)} gates, mean duty {100 * sum(duties) / len(duties):.1f}%: {text}")
    if not ok:
        sys.exit("power_breakdown: the clock parts do not add up to the report's clock power")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
