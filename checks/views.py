import argparse
import re
import sys
import tomllib

# INTERFACES
# Each port of the block's Liberty cell belongs to one row: its clock, whether it is an input checked
# against that clock, an output launched from it or a reset, and the clock edges that must have checks.
INTERFACES = [
    ("switch input", "core_clk", "in", ["rising"], ["sw_in_valid", "sw_in_ctx[*]", "sw_in_data[*]", "sw_out_ready"]),
    ("switch output", "core_clk", "out", [], ["sw_in_ready", "sw_out_valid", "sw_out_ctx[*]", "sw_out_data[*]"]),
    ("fade predictions", "core_clk", "in", ["rising"], ["fade_valid", "fade_data[*]"]),
    ("AHB-Lite input", "hclk", "in", ["rising"], ["hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]", "hwdata[*]", "hready"]),
    ("AHB-Lite output", "hclk", "out", [], ["hreadyout", "hrdata[*]", "hresp"]),
    ("laser receive, high phase", "laser_rxc", "in", ["rising"], ["laser_rx_ctl[0]", "laser_rx_ctl[1]", "laser_rx_ctl[3]"]),
    ("laser receive", "laser_rxc", "in", ["rising", "falling"], ["laser_rx_data[*]", "laser_rx_ctl[*]"]),
    ("E-band receive", "eb_rxc", "in", ["rising"], ["eb_rx_data[*]", "eb_rx_ctl[*]"]),
    ("laser transmit", "laser_txc", "out", [], ["laser_tx_data[*]", "laser_tx_ctl[*]", "laser_tx_clk"]),
    ("E-band transmit", "eb_txc", "out", [], ["eb_tx_data[*]", "eb_tx_ctl[*]", "eb_tx_clk"]),
    ("core reset", "core_clk", "reset", [], ["rst_core_n"]),
    ("AHB-Lite reset", "hclk", "reset", [], ["hresetn"]),
    ("laser receive reset", "laser_rxc", "reset", [], ["rst_laser_rx_n"]),
    ("laser transmit reset", "laser_txc", "reset", [], ["rst_laser_tx_n"]),
    ("E-band receive reset", "eb_rxc", "reset", [], ["rst_eb_rx_n"]),
    ("E-band transmit reset", "eb_txc", "reset", [], ["rst_eb_tx_n"]),
]
CLOCKS = ["core_clk", "hclk", "laser_rxc", "laser_txc", "eb_rxc", "eb_txc"]
FORWARDED = {"laser_tx_clk": "laser_txc", "eb_tx_clk": "eb_txc"}
# Held by case analysis in the functional mode, so the model has no arcs on them.
STATIC = ["scan_en", "scan_mode"]
# Outputs whose clock-to-output figures are printed
SAMPLES = ["sw_out_data[0]", "sw_in_ready", "hrdata[0]", "laser_tx_clk", "laser_tx_data[0]", "eb_tx_clk",
           "eb_tx_data[0]", "scan_out[0]"]


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        values = self.attrs.get(name)
        return values[0] if values else default


def read_liberty(path):
    tokens = [t for t in TOKEN.findall(open(path).read()) if not t.startswith("/*") and t != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attrs.setdefault(name, []).append(" ".join(tokens[position + 2:end]).strip('"'))
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            if tokens[close + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                position = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            raise ValueError(f"{path}: unread token {token!r} near {' '.join(tokens[position:position + 6])}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups not closed")
    return root


def liberty_pins(path, top):
    library = read_liberty(path).groups[0]
    cells = [g for g in library.groups if g.kind == "cell" and g.args == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no single cell {top}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.groups:
                if pin.kind == "pin":
                    pin.attrs.setdefault("direction", group.attrs.get("direction", []))
                    pins[pin.args[0]] = pin
    return pins


def arcs(pin):
    for group in pin.groups:
        if group.kind == "timing":
            yield group


def first_value(arc, table):
    for group in arc.groups:
        if group.kind == table:
            values = group.attrs["values"][0]
            return float(values[0].split(",")[0])
    return None


def late_arcs(pin):
    # The model writes early times in the groups that carry an sdf_cond.
    return {(a.attr("related_pin"), a.attr("timing_type", "combinational"), a.attr("timing_sense")): a
            for a in arcs(pin) if a.attr("sdf_cond") is None}


# LEF AND DEF
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\n", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin):
            for rect in re.findall(r"RECT\s+([^;]+);", rects):
                shapes.append((layer, tuple(round(float(v), 3) for v in rect.split())))
        direction = re.search(r"DIRECTION (\S+) ;", pin).group(1)
        pins[name] = (direction, sorted(shapes))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def turn(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


WIRE = re.compile(rb"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+)\b")


def read_def(path):
    units = 1000.0
    die = None
    pins = {}
    layers = set()
    section = None
    block = []
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.strip()
            if section in (b"NETS", b"SPECIALNETS"):
                if line.startswith(b"END "):
                    section = None
                else:
                    layers.update(m.decode() for m in WIRE.findall(line))
                continue
            if section == b"PINS":
                if line == b"END PINS":
                    section = None
                    pins_text = b" ".join(block).decode()
                    for entry in (" " + pins_text).split(" - ")[1:]:
                        name = entry.split()[0]
                        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
                        shapes = []
                        for port in entry.split("+ PORT")[1:]:
                            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
                            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                            for layer, x0, y0, x1, y1 in re.findall(
                                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                                corners = [turn(orient, int(a), int(b)) for a, b in ((x0, y0), (x1, y1))]
                                xs = sorted(px + c[0] for c in corners)
                                ys = sorted(py + c[1] for c in corners)
                                shapes.append((layer, tuple(round(v / units, 3) for v in (xs[0], ys[0], xs[1], ys[1]))))
                        pins[name] = (direction, sorted(shapes))
                else:
                    block.append(line)
                continue
            if line.startswith(b"UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(b"DIEAREA"):
                numbers = [int(v) for v in re.findall(rb"-?\d+", line)]
                die = tuple(v / units for v in numbers[:4])
            elif line.startswith(b"PINS "):
                section = b"PINS"
            elif line.startswith(b"NETS ") or line.startswith(b"SPECIALNETS "):
                section = line.split()[0]
    return die, pins, layers


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), default=[])
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    options = parser.parse_args()
    failures = []

    def fail(text):
        failures.append(text)
        print(f"failed: {text}")

    # Abstract against the layout
    die, def_pins, used_layers = read_def(options.def_file)
    size, lef_pins, blocked = read_lef(options.lef, options.top)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"outline: LEF {size[0]:.3f} x {size[1]:.3f} um, layout {width:.3f} x {height:.3f} um")
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        fail("the abstract's size is not the layout's outline")
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail(f"pin {name} of the layout is not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(f"pin {name} of the abstract is not in the layout")
    edges = {"west": 0, "east": 0, "south": 0, "north": 0, "power": 0}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_direction, lef_shapes = lef_pins[name]
        def_direction, def_shapes = def_pins[name]
        if lef_direction != def_direction:
            fail(f"pin {name} is {lef_direction} in the abstract and {def_direction} in the layout")
        if lef_shapes != def_shapes:
            fail(f"pin {name} has shapes {lef_shapes[:2]} in the abstract and {def_shapes[:2]} in the layout")
        if name in ("VDD", "VSS"):
            edges["power"] += 1
            continue
        if len(lef_shapes) != 1:
            fail(f"pin {name} has {len(lef_shapes)} shapes")
            continue
        x0, y0, x1, y1 = lef_shapes[0][1]
        side = [s for s, on in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)) if on]
        if len(side) != 1:
            fail(f"pin {name} is not on one edge of the outline")
        else:
            edges[side[0]] += 1
    print("pins: " + ", ".join(f"{count} {side}" for side, count in edges.items()))
    print(f"obstructions on {', '.join(sorted(blocked))}; wiring of the layout on {', '.join(sorted(used_layers))}")
    for layer in sorted(used_layers - blocked):
        fail(f"layer {layer} carries wiring but the abstract has no obstruction on it")

    # Liberty: ports, clock pins and arcs
    config = tomllib.load(open(options.config, "rb"))
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry["names"]}
    chains = re.findall(r"\{(\w+) (rise|fall)\}", open(options.chains).read())
    rows = list(INTERFACES)
    for bit, (clock, edge) in enumerate(chains):
        rows.append((f"scan chain {bit}", clock, "in", ["rising" if edge == "rise" else "falling"], [f"scan_in[{bit}]"]))
        rows.append((f"scan chain {bit}", clock, "out", [], [f"scan_out[{bit}]"]))
    libraries = {}
    for corner, path in (("slow", options.slow_lib), ("fast", options.fast_lib)):
        pins = liberty_pins(path, options.top)
        libraries[corner] = pins
        ports = set(name for name in lef_pins if name not in ("VDD", "VSS"))
        for name in sorted(ports - set(pins)):
            fail(f"{corner}: port {name} has no pin in the Liberty view")
        for name in sorted(set(pins) - ports):
            fail(f"{corner}: Liberty pin {name} is no port of the abstract")
        for clock in CLOCKS:
            if clock not in pins or pins[clock].attr("clock") != "true" or pins[clock].attr("direction") != "input":
                fail(f"{corner}: {clock} is not an input clock pin")
            elif not any(a.attr("timing_type") == "max_clock_tree_path" for a in arcs(pins[clock])):
                fail(f"{corner}: {clock} has no clock tree delay")
        for name, source in FORWARDED.items():
            if name in pins and pins[name].attr("clock") != "true":
                fail(f"{corner}: forwarded clock {name} is not marked as a clock")
        counts = {}
        for name, pin in sorted(pins.items()):
            if name in CLOCKS or name in STATIC:
                continue
            row = next((r for r in rows if any(pattern(p).match(name) for p in r[4])), None)
            if row is None:
                fail(f"{corner}: port {name} belongs to no interface")
                continue
            title, clock, kind, clock_edges, _ = row
            found = {(a.attr("related_pin"), a.attr("timing_type", "combinational")) for a in arcs(pin)}
            if name in unread:
                if found:
                    fail(f"{corner}: unread input {name} has arcs")
                continue
            if kind == "in":
                wanted = [(clock, f"{check}_{edge}") for edge in clock_edges for check in ("setup", "hold")]
            elif kind == "reset":
                wanted = [(clock, "setup_rising")]
            else:
                wanted = []
                if not any(related == clock and kind_ in ("rising_edge", "falling_edge", "combinational")
                           for related, kind_ in found):
                    fail(f"{corner}: output {name} has no arc from {clock}")
            for arc in wanted:
                if arc not in found:
                    fail(f"{corner}: {title} port {name} has no {arc[1]} check against {arc[0]}")
            counts[title] = counts.get(title, 0) + 1
        scan = sum(count for title, count in counts.items() if title.startswith("scan chain"))
        summary = [f"{title} {count}" for title, count in counts.items() if not title.startswith("scan chain")]
        print(f"{corner}: {len(pins)} pins, clocks {' '.join(CLOCKS)}; ports with arcs: {', '.join(summary)}, scan {scan}")

    # Fast against slow clock-to-output
    slower = 0
    compared = 0
    for name, pin in libraries["slow"].items():
        if pin.attr("direction") != "output" or name not in libraries["fast"]:
            continue
        fast_arcs = late_arcs(libraries["fast"][name])
        for key, arc in late_arcs(pin).items():
            if key[1] not in ("rising_edge", "falling_edge", "combinational"):
                continue
            if key not in fast_arcs:
                fail(f"output {name} has an arc {key} at SS but not at FF")
                continue
            for table in ("cell_rise", "cell_fall"):
                slow_value = first_value(arc, table)
                fast_value = first_value(fast_arcs[key], table)
                if slow_value is None or fast_value is None:
                    continue
                compared += 1
                if fast_value >= slow_value:
                    slower += 1
                    if slower <= 5:
                        fail(f"output {name} {key[1]} {table}: FF {fast_value} ps is not below SS {slow_value} ps")
    print(f"clock-to-output: {compared} table pairs compared, {slower} not faster at FF")
    if not compared:
        fail("no clock-to-output arcs to compare")
    print("clock-to-output at the smallest slew and load, late arcs (SS / FF, ps):")
    for name in SAMPLES:
        if name not in libraries["slow"] or name not in libraries["fast"]:
            fail(f"sample output {name} is missing")
            continue
        for key, arc in sorted(late_arcs(libraries["slow"][name]).items(), key=lambda item: str(item[0])):
            fast = late_arcs(libraries["fast"][name]).get(key)
            figures = [f"{first_value(arc, t)} / {first_value(fast, t) if fast else '-'}" for t in ("cell_rise", "cell_fall")]
            print(f"  {name:18s} from {key[0]} {key[1]} {key[2] or ''}: rise {figures[0]}, fall {figures[1]}")
    print("clock tree delay, max (SS / FF, ps):")
    for clock in CLOCKS:
        values = []
        for corner in ("slow", "fast"):
            tree = [a for a in arcs(libraries[corner][clock]) if a.attr("timing_type") == "max_clock_tree_path"]
            values.append(first_value(tree[0], "cell_rise") if tree else None)
        print(f"  {clock:10s} {values[0]} / {values[1]}")

    # Constraints for the chip
    for mode, path in options.sdc:
        text = open(path).read()
        commands = re.findall(r"^(\w+)", text, re.M)
        for command in ("set_driving_cell", "set_load", "source"):
            if command in commands:
                fail(f"{mode} constraints {path} contain {command}")
        clocks = commands.count("create_clock") + commands.count("create_generated_clock")
        if clocks != len(CLOCKS) + len(FORWARDED):
            fail(f"{mode} constraints define {clocks} clocks")
        shift = "1" if mode == "shift" else "0"
        for port in STATIC:
            if not re.search(rf"^set_case_analysis {shift} \[get_ports {{{port}}}\]", text, re.M):
                fail(f"{mode} constraints do not hold {port} at {shift}")
        print(f"{mode} constraints: {clocks} clocks, {commands.count('set_input_delay')} input and "
              f"{commands.count('set_output_delay')} output delays, {commands.count('set_false_path')} false paths, "
              f"{commands.count('set_max_delay')} max delays, {commands.count('set_multicycle_path')} multicycles")

    if failures:
        print(f"FAIL: {len(failures)} faults in the views")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
