#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

PORT_CLOCKS = {"core_clk", "hclk", "laser_rxc", "laser_txc", "eb_rxc", "eb_txc"}
CHAINS = 24  # as the bench drives them


def fail(message):
    print(f"scan-shift: {message}")
    print("FAIL scan-shift")
    sys.exit(1)


# CHAIN TABLE
def read_chain_table(path):
    text = open(path).read()
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    match = re.search(r"set\s+scan_chains\s+\{(.*)\}", text, re.S)
    if not match:
        fail(f"no scan_chains list in {path}")
    chains = re.findall(r"\{\s*(\w+)\s+(rise|fall)\s*\}", match.group(1))
    if not chains:
        fail(f"empty scan_chains list in {path}")
    return chains


# CELL PINS
def read_output_pins(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*module\s+(\w+?)(_ASAP7_75t_\w+)?\s*([(;]|$)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


# NETLIST
def read_netlist(path, outputs):
    text = open(path).read()
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))
    drivers = {}
    cells = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if base not in outputs:
            fail(f"no model for cell {cell} ({name})")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net
            if pin in outputs[base] and net and not net.startswith("{"):
                drivers[net] = (name, pin)
        cells[name] = (base, pins)
    return cells, drivers, aliases


def resolve(net, aliases):
    seen = 0
    while net in aliases and seen < 16:
        net = aliases[net]
        seen += 1
    return net


def is_inverter(base):
    return re.match(r"(CK)?INV", base) is not None


def is_buffer(base):
    return re.match(r"(BUF|HB)", base) is not None


def clock_source(cells, drivers, aliases, net):
    inverted = False
    for _ in range(64):
        net = resolve(net, aliases)
        if net in PORT_CLOCKS:
            return net, inverted
        if net not in drivers:
            return None, inverted
        name, _pin = drivers[net]
        base, pins = cells[name]
        if is_inverter(base):
            inverted = not inverted
        elif not (is_buffer(base) or base.startswith("ICG")):
            return None, inverted
        net = pins.get("CLK", pins.get("A"))
    return None, inverted


# Walks from scan_out back to scan_in and returns the flops in shift order and the inversions.
def trace_chain(bit, cells, drivers, aliases):
    flops = []
    inversions = 0
    net = resolve(f"scan_out[{bit}]", aliases)
    for _ in range(200000):
        if net == f"scan_in[{bit}]":
            flops.reverse()
            return flops, inversions, None
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        base, pins = cells[name]
        if base.startswith("SDF") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = resolve(pins.get("SI", ""), aliases)
        elif is_inverter(base) or is_buffer(base):
            inversions += is_inverter(base)
            net = resolve(pins.get("A", ""), aliases)
        else:
            return flops, inversions, f"net {net} is driven by {base} {name}"
    return flops, inversions, "chain loops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist as stitched")
    parser.add_argument("--sim-netlist", required=True, help="the same netlist with the cell names of the models")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command that compiles and runs: TOP LOG FILES... +ARGS")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.netlist, args.sim_netlist, args.chains, args.bench] + args.models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    table = read_chain_table(args.chains)
    outputs = read_output_pins(args.models)
    cells, drivers, aliases = read_netlist(args.netlist, outputs)
    header = open(args.netlist).read(1 << 20)
    for port in ("scan_in", "scan_out"):
        width = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", header, re.M)
        if not width or int(width.group(1)) + 1 != len(table) or len(table) != CHAINS:
            fail(f"{port} has {int(width.group(1)) + 1 if width else 'no'} bits, the table {len(table)} chains, "
                 f"the bench {CHAINS}")

    # STRUCTURE
    scan_flops = {name for name, (base, _pins) in cells.items() if base.startswith("SDF")}
    expected = []
    on_chain = {}
    problems = []
    broken = set()
    for bit, (clock, edge) in enumerate(table):
        flops, inversions, error = trace_chain(bit, cells, drivers, aliases)
        if error:
            problems.append(f"chain {bit}: broken after {len(flops)} flops from scan_out, {error}")
            broken.add(bit)
        other_clocks = {}
        for flop in flops:
            if flop in on_chain:
                problems.append(f"chain {bit}: flop {flop} is also on chain {on_chain[flop]}")
            on_chain[flop] = bit
            base, pins = cells[flop]
            source, inverted = clock_source(cells, drivers, aliases, pins.get("CLK", ""))
            rising = base.startswith("SDFH") != inverted
            if source != clock or rising != (edge == "rise"):
                other_clocks.setdefault(f"{source} {'rise' if rising else 'fall'}", []).append(flop)
        for other, names in other_clocks.items():
            problems.append(f"chain {bit}: {len(names)} of {len(flops)} flops on {other}, the table gives "
                            f"{clock} {edge} (e.g. {names[0]})")
        expected.append((len(flops), inversions % 2))
    missing = scan_flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    # A chain that breaks has no expected length, but the simulation still runs to show what it does.
    for problem in problems[:20]:
        print(f"scan-shift: {problem}")
    print(f"scan-shift: {len(table)} chains traced, {len(on_chain)} of {len(scan_flops)} scan flops, "
          f"{len(problems)} structural faults")

    # SIMULATION
    segment = max(max(length for length, _ in expected), 1) + 64
    log = os.path.join(args.work, "scan_shift.log")
    command = args.simulate.split() + ["scan_shift_tb", log] + args.models + [args.sim_netlist, args.bench,
                                                                                f"+segment={segment}"]
    start = time.time()
    try:
        result = subprocess.run(command, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    seconds = time.time() - start
    if result.returncode != 0:
        fail(f"simulation exited with {result.returncode}, see {log}")

    samples = []
    done = False
    for line in open(log, errors="replace"):
        if line.startswith("SCAN "):
            fields = line.split()
            if fields[1] == "DONE":
                done = True
            elif fields[1] == "ERROR":
                fail(line.strip())
            elif len(fields) == 4 and len(fields[2]) == CHAINS and len(fields[3]) == CHAINS:
                samples.append((fields[2].lower(), fields[3].lower()))
            else:
                fail(f"unparsed line in {log}: {line.strip()}")
    if not done or len(samples) != 5 * segment:
        fail(f"simulation ended after {len(samples)} of {5 * segment} cycles")
    print(f"scan-shift: {len(samples)} shift cycles in {seconds:.0f} s")

    # COMPARISON
    # Vectors print MSB first.
    failed = 0
    print(f"{'chain':>5} {'clock':>10} {'edge':>4} {'length':>6} {'expected':>8} {'polarity':>9} {'expected':>9}")
    for bit, (clock, edge) in enumerate(table):
        column = CHAINS - 1 - bit
        applied = "".join(sample[0][column] for sample in samples)
        seen = "".join(sample[1][column] for sample in samples)
        inverted = applied.translate(str.maketrans("01", "10"))
        length, polarity = None, None
        for delay in range(1, segment + 1):
            if seen[delay:] == applied[:len(applied) - delay]:
                length, polarity = delay, 0
                break
            if seen[delay:] == inverted[:len(inverted) - delay]:
                length, polarity = delay, 1
                break
        want_length, want_polarity = expected[bit]
        if bit in broken:
            want_length, want_polarity = None, None
        names = {0: "true", 1: "inverted", None: "-"}
        ok = length is not None and length == want_length and polarity == want_polarity
        failed += not ok
        print(f"{bit:>5} {clock:>10} {edge:>4} {length or '-':>6} {want_length or '-':>8} "
              f"{names[polarity]:>9} {names[want_polarity]:>9}{'' if ok else '  FAIL'}")
        if length is None:
            unknown = sum(value not in "01" for value in seen[segment:])
            print(f"scan-shift: chain {bit} matches no length and polarity, with {unknown} unknown samples after "
                  f"the first segment and scan_out {'constant' if len(set(seen[segment:])) == 1 else 'toggling'}")

    if failed or problems:
        fail(f"{failed} of {len(table)} chains do not shift as traced, {len(problems)} structural faults")
    print(f"scan-shift: {len(table)} chains, {sum(length for length, _ in expected)} flops")
    print("PASS scan-shift")


if __name__ == "__main__":
    main()
