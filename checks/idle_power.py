#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time


def fail(message):
    print(f"idle-power: {message}")
    print("FAIL idle-power")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **(environment or {})))
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(command[:2])} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


# NETLIST
def read_cell_pins(path):
    text = open(path).read()
    cells = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire") or not body.strip():
            continue
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", body)
        cells.append((name.lstrip("\\"), [(pin, net.strip().lstrip("\\")) for pin, net in pins]))
    return cells


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ACTIVITY
# The simulator records the nets of the design but no pins of its cells, which the power report needs, so
# each cell pin is given the activity of its net.
def add_pin_activity(source, target, cells):
    lines = open(source).read().splitlines()
    try:
        net_start = lines.index("(NET", lines.index("(INSTANCE dut"))
        net_end = lines.index(")", net_start)
    except ValueError:
        fail(f"no net section of the design in {source}")
    activity = {}
    for line in lines[net_start + 1:net_end]:
        found = re.match(r"\((\S+) (\(T0 .*\))\)$", line)
        if not found:
            fail(f"unparsed line in {source}: {line}")
        activity[found.group(1).replace("\\", "")] = found.group(2)
    # Macros keep the sections that the simulator wrote for them.
    listed = {line[len("(INSTANCE "):].replace("\\", "") for line in lines[net_end:] if line.startswith("(INSTANCE ")}
    blocks = []
    pins = 0
    missing = 0
    for name, connections in cells:
        if name in listed:
            continue
        entries = []
        for pin, net in connections:
            if net in activity:
                entries.append(f"({pin} {activity[net]})")
            else:
                missing += 1
        if entries:
            pins += len(entries)
            blocks.append(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    with open(target, "w") as output:
        output.write("\n".join(lines[:net_end + 1] + blocks + lines[net_end + 1:]) + "\n")
    return pins, missing, len(activity)


# POWER REPORT
def read_power(log):
    groups = {}
    annotated = unannotated = None
    for line in open(log, errors="replace"):
        found = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            groups[found.group(1)] = float(found.group(5))
        found = re.match(r"saif\s+(\d+)$", line.strip())
        if found:
            annotated = int(found.group(1))
        found = re.match(r"unannotated\s+(\d+)$", line.strip())
        if found:
            unannotated = int(found.group(1))
    needed = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}
    if not needed <= set(groups) or annotated is None or unannotated is None:
        fail(f"no power report in {log}")
    return groups, annotated, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sim-files", nargs="+", required=True, help="models, the netlist as simulated and the bench")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "WINDOW", "PLUSARGS"),
                        help="a bench run, the prefix of its window figures and its plusargs")
    parser.add_argument("--idle", required=True, help="label of the idle run")
    parser.add_argument("--load", required=True, help="label of the workload run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--layout", required=True, help="command that runs a script in the layout tool")
    parser.add_argument("--script", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    inputs = [args.netlist, args.script, args.db, args.sdc, args.rc] + args.sim_files + args.libs
    for path in inputs + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)
    cells = read_cell_pins(args.netlist)
    if not cells:
        fail(f"no cells in {args.netlist}")

    power = {}
    for label, window, plusargs in args.run:
        # A full run must pass, and a second one ends at the window's end, which the full run prints
        log = os.path.join(args.work, f"{label}.log")
        command = args.simulate.split() + ["bnd_tb", log] + args.sim_files + plusargs.split()
        code, seconds = run(command, os.path.join(args.work, f"{label}.out"), args.timeout)
        text = open(log, errors="replace").read() if os.path.isfile(log) else ""
        if code != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
            fail(f"{label}: the bench does not pass on the netlist (exit {code}), see {log}")
        start = re.search(rf"^FIGURE {window}_start_ns (\S+)$", text, re.M)
        end = re.search(rf"^FIGURE {window}_end_ns (\S+)$", text, re.M)
        if not start or not end:
            fail(f"{label}: no {window}_start_ns and {window}_end_ns figures in {log}")
        start_ns, end_ns = float(start.group(1)), float(end.group(1))
        print(f"idle-power: {label}: bench passes on the netlist in {seconds:.0f} s, window {start_ns} to {end_ns} ns")

        saif = os.path.join(args.work, f"{label}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        environment = {"SIM_ACTIVITY": saif, "SIM_ACTIVITY_SCOPE": "bnd_tb.dut",
                       "SIM_ACTIVITY_FROM_NS": str(start_ns), "SIM_STOP_NS": str(end_ns)}
        window_log = os.path.join(args.work, f"{label}_window.log")
        command = args.simulate.split() + ["bnd_tb", window_log] + args.sim_files + plusargs.split()
        code, seconds = run(command, os.path.join(args.work, f"{label}_window.out"), args.timeout, environment)
        if not os.path.isfile(saif):
            fail(f"{label}: no activity written (exit {code}), see {window_log}")
        duration = re.search(r"\(DURATION (\d+)\)", open(saif).read(4096))
        if not duration or abs(int(duration.group(1)) / 1000.0 - (end_ns - start_ns)) > 1.0:
            fail(f"{label}: activity covers {duration.group(1) if duration else 'no'} ps, not the window")
        pin_saif = os.path.join(args.work, f"{label}_pins.saif")
        pins, missing, nets = add_pin_activity(saif, pin_saif, cells)
        print(f"idle-power: {label}: activity of {nets} nets over {end_ns - start_ns:.1f} ns in {seconds:.0f} s, "
              f"{pins} cell pins annotated, {missing} without activity")

        # Power
        power_log = os.path.join(args.work, f"{label}_power.log")
        environment = {"POWER_DB": args.db, "POWER_SPEF": args.spef, "POWER_LIBS": " ".join(args.libs),
                       "POWER_SDC": args.sdc, "RC_SCRIPT": args.rc, "POWER_SAIF": pin_saif,
                       "POWER_SCOPE": "bnd_tb/dut"}
        code, seconds = run(args.layout.split() + [args.script], power_log, args.timeout, environment)
        if code != 0:
            fail(f"{label}: power report failed (exit {code}), see {power_log}")
        groups, annotated, unannotated = read_power(power_log)
        share = 100.0 * annotated / (annotated + unannotated)
        cell_mw = 1000.0 * (groups["Sequential"] + groups["Combinational"] + groups["Clock"])
        power[label] = cell_mw
        print(f"idle-power: {label}: standard cells {cell_mw:.3f} mW (sequential {1000 * groups['Sequential']:.3f}, "
              f"combinational {1000 * groups['Combinational']:.3f}, clock {1000 * groups['Clock']:.3f}), "
              f"macros {1000 * groups['Macro']:.3f} mW left out, {share:.1f}% of pins annotated")
        if share < args.min_annotated_pct:
            fail(f"{label}: only {share:.1f}% of pins have activity")

    if power[args.load] <= 0:
        fail("workload power is not positive")
    ratio = 100.0 * power[args.idle] / power[args.load]
    print(f"idle-power: idle {power[args.idle]:.3f} mW, workload {power[args.load]:.3f} mW, "
          f"ratio {ratio:.1f}% (limit {args.limit_pct:.0f}%)")
    if ratio > args.limit_pct:
        fail(f"idle power is {ratio:.1f}% of the workload's")
    print("PASS idle-power")


if __name__ == "__main__":
    main()
