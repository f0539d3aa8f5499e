"""Hand-off read-back."""

import argparse
import gzip
import os
import re
import subprocess
import sys

from handoff_collect import VIEWS

CORNERS = ("slow", "typical", "fast")
STEPS = ("files", "model", "netlist", "gds", "spef", "text")
found = []


def report(line):
    print(line, flush=True)
    found.append(line)


def stop(message):
    print(f"handoff_check: FAIL {message}", flush=True)
    print("handoff_check: the hand-off is incomplete")
    sys.exit(1)


def run(command, env, log, prefix):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(prefix) and "FAIL" not in line and "all checks passed" not in line:
            report(line)
    if result.returncode != 0:
        for line in [line for line in lines if "FAIL" in line or "ERROR" in line or "Error" in line][-8:]:
            print(f"    {line}")
        stop(f"{command[0]} {command[-1]} stopped with exit code {result.returncode}, see {log}")


def netlist_ports(path):
    ports = []
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+\w+\s*\()", line) and ports:
                break
    return ports


def port_width(bits):
    if not bits:
        return 1
    high, low = bits[1:-1].split(":")
    return abs(int(high) - int(low)) + 1


def write_wrapper(ports, path):
    names = [name for _, _, name in ports]
    with open(path, "w") as handle:
        handle.write(f"module zurna_ofe_wrapper ({', '.join(names)});\n")
        for direction, bits, name in ports:
            handle.write(f"  {direction} {bits + ' ' if bits else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  zurna_ofe u_block (\n    {connections});\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--keepout", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--only", default=",".join(STEPS))
    args = parser.parse_args()
    steps = args.only.split(",")
    os.makedirs(args.work, exist_ok=True)
    view = {name: os.path.join(args.dir, name) for name, _, _ in VIEWS}
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    openroad = ["openroad", "-exit", "-no_splash", "-threads", args.threads]

    # Check that every view is there
    if "files" in steps:
        for path in list(view.values()) + [os.path.join(args.dir, "manifest.txt")]:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                stop(f"{path} is missing or empty")
        report(f"handoff_check: {len(view)} views and the manifest in {args.dir}")

    # Read the abstract and each timing model with the netlist's ports
    ports = netlist_ports(view["zurna_ofe.v"]) if {"model", "netlist"} & set(steps) else []
    if ({"model", "netlist"} & set(steps)) and not ports:
        stop(f"no port declarations in {view['zurna_ofe.v']}")
    port_bits = sum(port_width(width) for _, width, _ in ports)
    wrapper = os.path.join(args.work, "zurna_ofe_wrapper.v")
    if "model" in steps:
        write_wrapper(ports, wrapper)
        for corner in CORNERS:
            print(f"handoff_check: reading the abstract and the {corner} model", flush=True)
            run(openroad + ["flow/scripts/handoff_check.tcl"],
                {"PLATFORM_DIR": platform, "CHECK_LEF": view["zurna_ofe.lef"],
                 "CHECK_LIBERTY": view[f"zurna_ofe_{corner}.lib"], "CHECK_WRAPPER": wrapper,
                 "CHECK_KEEPOUT": args.keepout},
                os.path.join(args.work, f"model_{corner}.log"), "handoff_check:")

    # Link the netlist against the kit
    if "netlist" in steps:
        print("handoff_check: reading the netlist", flush=True)
        run(openroad + ["flow/scripts/handoff_check.tcl"],
            {"PLATFORM_DIR": platform, "CHECK_NETLIST": view["zurna_ofe.v"], "CHECK_PORTS": str(port_bits)},
            os.path.join(args.work, "netlist.log"), "handoff_check:")

    # Read the layout and check its keep-out
    if "gds" in steps:
        die = "0 0"
        with open(view["zurna_ofe.lef"], errors="replace") as handle:
            match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read())
            if match:
                die = f"{match.group(1)} {match.group(2)}"
        print("handoff_check: reading the layout", flush=True)
        run(["klayout", "-zz", "-rd", f"gds={view['zurna_ofe.gds']}", "-rd", "top_cell=zurna_ofe", "-rd", f"die={die}",
             "-r", "flow/scripts/handoff_gds.py"], {}, os.path.join(args.work, "gds.log"), "handoff_gds:")
        run(["klayout", "-zz", "-rd", f"gds={view['zurna_ofe.gds']}", "-rd", "top_cell=zurna_ofe",
             "-rd", f"keepout={args.keepout}", "-r", "flow/scripts/gds_check.py"], {},
            os.path.join(args.work, "gds_check.log"), "gds_check:")

    # Read the parasitics of each corner
    if "spef" in steps:
        for corner in CORNERS:
            path = view[f"zurna_ofe_{corner}.spef.gz"]
            design, nets = None, 0
            try:
                with gzip.open(path, "rt", errors="replace") as handle:
                    if not handle.readline().startswith("*SPEF"):
                        stop(f"{path} does not begin with *SPEF")
                    for line in handle:
                        if line.startswith("*D_NET"):
                            nets += 1
                        elif line.startswith("*DESIGN "):
                            design = line.split()[1].strip('"')
            except (OSError, EOFError) as error:
                stop(f"{path} is unreadable: {error}")
            if design != "zurna_ofe" or nets == 0:
                stop(f"{path} holds design {design} with {nets} nets")
            report(f"handoff_check: SPEF {os.path.basename(path)}, design {design}, {nets} nets")

    # Read the constraints and reports
    if "text" in steps:
        for mode in ("func", "shift"):
            path = view[f"zurna_ofe_{mode}.sdc"]
            with open(path, errors="replace") as handle:
                clocks = re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)", handle.read())
            if sorted(name for name, _ in clocks) != ["clk", "hclk"]:
                stop(f"{path} does not create clk and hclk")
            periods = ", ".join(f"{name} {period} ps" for name, period in clocks)
            report(f"handoff_check: SDC {os.path.basename(path)}, {periods}")
        path = view["zurna_ofe_loops.txt"]
        with open(path, errors="replace") as handle:
            slacks = [float(line.split()[0]) for line in handle if re.match(r"\s*-?[0-9.]+\s+\S", line)]
        if not slacks:
            stop(f"{path} lists no path")
        report(f"handoff_check: loops {os.path.basename(path)}, {len(slacks)} register-to-itself paths, "
               f"worst {min(slacks):+.1f} ps")
        path = view["zurna_ofe_scan_chains.txt"]
        with open(path, errors="replace") as handle:
            chains = [line.split() for line in handle if re.match(r"\d+\s+\d+", line)]
        if len(chains) != 16:
            stop(f"{path} lists {len(chains)} chains, 16 expected")
        lengths = [int(chain[1]) for chain in chains]
        latches = sum(int(chain[3]) for chain in chains)
        report(f"handoff_check: scan chains {os.path.basename(path)}, 16 chains of {min(lengths)} to {max(lengths)} "
               f"flops, {latches} lock-up {'latch' if latches == 1 else 'latches'}")

    # Record what was read
    if steps == list(STEPS):
        with open(os.path.join(args.dir, "readback.txt"), "w") as handle:
            handle.write("\n".join(found) + "\n")
        print("handoff_check: every view read back")
    else:
        print(f"handoff_check: {args.only} read back")


if __name__ == "__main__":
    main()
