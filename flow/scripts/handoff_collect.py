"""Hand-off collection."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys

# Hand-off file, its source and its content
# A source under build/ is relative to the flow build folder, any other to
# the repository.
VIEWS = [
    ("zurna_ofe.gds", "build/results/6_final.gds",
     "layout, filled, standard cells as instances, SRAMs as empty cells"),
    ("zurna_ofe.lef", "build/results/zurna_ofe_handoff.lef",
     "abstract, pins on M4 and M5, supply pins on M8 and M9, obstructions over the outline on M1 to M9 and V0 to V8"),
    ("zurna_ofe_slow.lib", "build/results/zurna_ofe_slow.lib",
     "timing model at SS, 0.63 V, 100 C, VDD and VSS as supply pins"),
    ("zurna_ofe_typical.lib", "build/results/zurna_ofe_typical.lib",
     "timing model at TT, 0.70 V, 25 C, VDD and VSS as supply pins"),
    ("zurna_ofe_fast.lib", "build/results/zurna_ofe_fast.lib",
     "timing model at FF, 0.77 V, 0 C, VDD and VSS as supply pins"),
    ("zurna_ofe.v", "build/results/6_final.v", "final netlist, without taps and fillers"),
    ("zurna_ofe_slow.spef.gz", "build/results/6_final_slow.spef", "parasitics of the routed wires, SS session"),
    ("zurna_ofe_typical.spef.gz", "build/results/6_final_typical.spef", "parasitics of the routed wires, TT session"),
    ("zurna_ofe_fast.spef.gz", "build/results/6_final_fast.spef", "parasitics of the routed wires, FF session"),
    ("zurna_ofe_func.sdc", "flow/constraints/func.sdc", "functional mode"),
    ("zurna_ofe_shift.sdc", "flow/constraints/shift.sdc", "scan shift mode"),
    ("zurna_ofe_loops.txt", "build/reports/6_final_loops.txt", "register-to-itself paths of the final database at SS"),
    ("zurna_ofe_scan_chains.txt", "build/reports/scan_chains.txt", "scan chains, length, inversion and end flops"),
]


# Give the timing models VDD and VSS as supply pins
# write_timing_model lists them as plain inputs without timing, which a chip
# netlist leaves unconnected and a power-aware tool does not take as supplies.
def supply_pins(text):
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pin = rf'    pin\("{name}"\) {{\n      direction : input;\n      capacitance : [0-9.]+;\n    }}\n'
        supply = (f'    pg_pin ({name}) {{\n      direction : input;\n      pg_type : {kind};\n'
                  f'      voltage_name : "{name}";\n    }}\n')
        text, count = re.subn(pin, supply, text)
        if count != 1 and f"pg_pin ({name})" not in text:
            raise ValueError(f"no pin {name} to turn into a supply pin")
    if "voltage_map" not in text:
        maps = r"\1  voltage_map (VDD, \2);\n  voltage_map (VSS, 0);\n"
        text = re.sub(r"(  nom_voltage\s*:\s*([0-9.]+);\n)", maps, text, count=1)
    return text


def source_path(source, flow_build):
    if source.startswith("build/"):
        return os.path.join(flow_build, source[len("build/"):])
    return source


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check that the models were written from the functional SDC of today
    # The slow, typical and fast models read the copy of func.sdc that the
    # views stage made at sign-off. A later change of func.sdc would make
    # the hand-off SDC disagree with its models.
    with open("flow/constraints/func.sdc") as handle:
        current = [line for line in handle if "set_driving_cell" not in line]
    with open(os.path.join(args.flow_build, "results/6_final_views.sdc")) as handle:
        modelled = handle.readlines()
    if current != modelled:
        print("handoff_collect: FAIL flow/constraints/func.sdc differs from results/6_final_views.sdc, "
              "from which the models were written")
        sys.exit(1)

    # Clear the files of an earlier hand-off
    os.makedirs(args.out, exist_ok=True)
    for name in [view[0] for view in VIEWS] + ["manifest.txt", "readback.txt"]:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    # Copy the views
    rows = []
    for name, source, content in VIEWS:
        path = source_path(source, args.flow_build)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"handoff_collect: FAIL {path} is missing or empty")
            sys.exit(1)
        target = os.path.join(args.out, name)
        if name.endswith(".gz"):
            with open(path, "rb") as reader, gzip.open(target, "wb", compresslevel=6) as writer:
                shutil.copyfileobj(reader, writer, 1 << 22)
        elif name.endswith(".lib"):
            with open(path) as reader:
                text = reader.read()
            try:
                text = supply_pins(text)
            except ValueError as error:
                print(f"handoff_collect: FAIL {path}: {error}")
                sys.exit(1)
            with open(target, "w") as writer:
                writer.write(text)
        else:
            shutil.copyfile(path, target)
        size = os.path.getsize(target)
        rows.append((name, size, sha256(target), content))
        print(f"handoff_collect: {name} from {path}, {size / 1e6:.1f} MB")

    # Write the manifest
    database = os.path.join(args.flow_build, "results/6_final.odb")
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--", "flow/constraints")
    state = "unknown" if changed is None else "changed" if changed else "unchanged"
    width = max(len(row[0]) for row in rows)
    with open(os.path.join(args.out, "manifest.txt"), "w") as manifest:
        manifest.write("zurna_ofe hand-off\n\n")
        manifest.write(f"database     {os.path.abspath(database)}\n")
        manifest.write(f"sha256       {sha256(database)}\n")
        manifest.write(f"commit       {commit}, flow/constraints {state} against it\n\n")
        manifest.write(f"{'file':{width}}  {'bytes':>11}  {'sha256':64}  content\n")
        for name, size, digest, content in rows:
            manifest.write(f"{name:{width}}  {size:11d}  {digest}  {content}\n")
    print(f"handoff_collect: wrote {os.path.join(args.out, 'manifest.txt')}, {len(rows)} files")


if __name__ == "__main__":
    main()
