#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time


def fail(message):
    print(f"reset-x: {message}")
    print("FAIL reset-x")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="rtl or the netlist's name")
    parser.add_argument("--files", nargs="+", required=True, help="design and model files")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command that compiles and runs: TOP LOG FILES...")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in args.files + [args.bench]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    # SIMULATION
    log = os.path.join(args.work, f"reset_x_{args.label}.log")
    command = args.simulate.split() + ["reset_x_tb", log] + args.files + [args.bench]
    start = time.time()
    try:
        result = subprocess.run(command, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    seconds = time.time() - start
    if result.returncode != 0:
        lines = open(log, errors="replace").read().splitlines() if os.path.isfile(log) else []
        for line in [line for line in lines if line.startswith("RESETX unknown ")][:5]:
            print(f"reset-x: {line[len('RESETX '):]}")
        for line in [line for line in lines if line.startswith("ERROR")][:5]:
            print(f"reset-x: {line}")
        fail(f"simulation exited with {result.returncode}, see {log}")

    # RESULTS
    outputs = {}
    first = []
    cycles = None
    at_start = None
    sent = delivered = None
    for line in open(log, errors="replace"):
        if not line.startswith("RESETX "):
            continue
        found = re.match(r"RESETX output (\w+) unknown in (\d+) of (\d+) samples$", line.strip())
        if found:
            outputs[found.group(1)] = (int(found.group(2)), int(found.group(3)))
            continue
        found = re.match(r"RESETX traffic (\d+) packets sent, (\d+) delivered$", line.strip())
        if found:
            sent, delivered = int(found.group(1)), int(found.group(2))
            continue
        found = re.match(r"RESETX start (\d+) outputs unknown$", line.strip())
        if found:
            at_start = int(found.group(1))
            continue
        found = re.match(r"RESETX done (\d+) core_clk cycles$", line.strip())
        if found:
            cycles = int(found.group(1))
            continue
        if line.startswith("RESETX unknown "):
            first.append(line.strip()[len("RESETX "):])
            continue
        fail(f"unparsed line in {log}: {line.strip()}")
    if cycles is None or at_start is None or sent is None or len(outputs) != 11:
        fail(f"simulation ended early, see {log}")
    if at_start == 0:
        fail("no output is unknown before the first clock edge, so the run did not start from unknown state")
    if cycles < 1000 or any(total == 0 for _, total in outputs.values()):
        fail(f"only {cycles} core_clk cycles checked")

    print(f"reset-x: {args.label}, {at_start} of {len(outputs)} outputs unknown at start, "
          f"{cycles} core_clk cycles checked after release, {seconds:.0f} s")
    print(f"reset-x: loopback traffic, {sent} packets sent, {delivered} delivered")
    print(f"{'output':<14} {'unknown samples':>16}")
    for name, (unknown, total) in outputs.items():
        print(f"{name:<14} {unknown:>7} of {total:<7}{'  FAIL' if unknown else ''}")
    for line in first[:20]:
        print(f"reset-x: {line}")
    failed = [name for name, (unknown, _) in outputs.items() if unknown]
    if failed:
        fail(f"unknown after reset: {', '.join(failed)}")
    if not sent or not delivered:
        fail("no packet went round the loopback, so the receive path was not exercised")
    print(f"PASS reset-x {args.label}")


if __name__ == "__main__":
    main()
