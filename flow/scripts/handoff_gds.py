"""GDS read-back of the hand-off."""

import collections
import sys

import pya

# Metal and via layers of the ASAP7 layer map
NAMES = {19: "M1", 20: "M2", 18: "V0", 21: "V1"}
NAMES.update({10 * index: f"M{index}" for index in range(3, 10)})
NAMES.update({10 * index + 5: f"V{index}" for index in range(2, 9)})


def main():
    layout = pya.Layout()
    layout.read(gds)  # noqa: F821 (klayout -rd)
    top = layout.cell(top_cell)  # noqa: F821
    if top is None:
        print(f"handoff_gds: FAIL no cell {top_cell} in {gds}")  # noqa: F821
        sys.exit(1)
    box = top.dbbox()
    print(f"handoff_gds: GDS {gds.split('/')[-1]}, top cell {top.name}, {layout.cells()} cells, "  # noqa: F821
          f"bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    failures = 0

    # Count the instances by kind
    kinds = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("FILLER"):
            kind = "fillers"
        elif name.startswith("TAPCELL"):
            kind = "taps"
        elif name.startswith("fakeram"):
            kind = "SRAMs"
        elif name.startswith("VIA") or name.startswith("via"):
            kind = "vias"
        else:
            kind = "standard cells"
        kinds[kind] += instance.size()
    print("handoff_gds: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for kind in ("standard cells", "fillers", "taps", "SRAMs"):
        if kinds[kind] == 0:
            print(f"handoff_gds: FAIL no {kind} under {top.name}")
            failures += 1

    # List the drawn layers
    drawn = sorted({info.layer for info in layout.layer_infos() if info.datatype == 0 and info.layer in NAMES})
    print(f"handoff_gds: {len(layout.layer_infos())} layers, metal and via layers "
          + " ".join(NAMES[layer] for layer in sorted(drawn, key=lambda layer: (NAMES[layer][0], NAMES[layer]))))

    # Check the outline against the abstract
    width, height = (float(value) for value in die.split())  # noqa: F821
    if box.left < 0 or box.bottom < 0 or box.right > width + 1e-3 or box.top > height + 1e-3:
        print(f"handoff_gds: FAIL the layout reaches beyond the abstract's {width} x {height} um")
        failures += 1

    if failures:
        print(f"handoff_gds: {failures} checks failed")
        sys.exit(1)
    print("handoff_gds: all checks passed")


main()
