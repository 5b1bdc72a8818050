#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en", "test_mode")


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match and pin is None:
                        pin = match.group(2)
                        cell["pins"][pin] = {"direction": None, "function": None}
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                        cell["sequential"] = True
                    elif pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                        if match:
                            cell["pins"][pin]["direction"] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match:
                            cell["pins"][pin]["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


FUNCTIONS = {}


def compile_function(text):
    if text in FUNCTIONS:
        return FUNCTIONS[text]
    FUNCTIONS[text] = compile_expression(text)
    return FUNCTIONS[text]


def compile_expression(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"function not understood: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression.strip(), text, "eval")


# NETLIST
def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path, cells):
    text = open(path).read()
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        raise SystemExit(f"{path}: no module")
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(2), re.M):
        for name in names.split(","):
            name = normalize(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[kind] += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                ports[kind].append(name)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in statement.findall(body.group(2)):
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\\\S+\s|\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            pin = normalize(pin)
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [normalize(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = normalize(value)
        instances[normalize(name)] = (master, pins)
    return ports, instances


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", name)


# Every fourth vector takes its registers' values from one of the equivalence checker's witnesses, so that the
# rare conditions under which the two netlists differ are among the vectors.
WITNESSES = []
WITNESS_MASKS = []


def set_witnesses(witnesses):
    WITNESSES[:] = witnesses
    WITNESS_MASKS[:] = [0] * len(witnesses)
    for position in range(0, WIDTH, 4):
        if witnesses:
            WITNESS_MASKS[(position // 4) % len(witnesses)] |= 1 << position


def source_value(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    value = int.from_bytes(digest[: WIDTH // 8], "little")
    for leaves, mask in zip(WITNESSES, WITNESS_MASKS):
        if key in leaves:
            value = value | mask if leaves[key] else value & ~mask & MASK
    return value


def read_difference(path):
    """Changed points and their witnesses from the equivalence checker's report of the two netlists"""
    report = json.load(open(path))
    if report.get("verdict") != "NOT-EQUIVALENT":
        raise SystemExit(f"{path}: verdict {report.get('verdict')}, where a difference is expected")
    diagnosis = report["diagnosis"]
    failing = diagnosis["failing"]
    if diagnosis.get("undecided") or len(failing) != diagnosis["failing_found"]:
        raise SystemExit(f"{path}: {diagnosis['failing_found']} points differ, {len(failing)} listed, "
                         f"{diagnosis.get('undecided')} undecided")
    points = []
    witnesses = []
    for entry in failing:
        name, kind = entry["candidate"].rsplit(":", 1)
        pin = {"data": "D", "input": "ENA"}.get(kind)
        if pin is None:
            raise SystemExit(f"{path}: point {entry['candidate']} is not a register input or clock gate enable")
        points.append((base_name(name), pin))
        witnesses.append(entry["leaves"])
    return sorted(set(points)), witnesses


def witness_sources(witnesses, design):
    """The witnesses' leaves as source keys: a register's leaf is the value at its output pin"""
    converted = []
    for leaves in witnesses:
        sources = {}
        for leaf, bit in leaves.items():
            name, _, kind = leaf.rpartition(":")
            if kind == "q" and name in design.instances:
                pins = design.cells[design.instances[name][0]]["pins"]
                sources["state:" + base_name(name)] = bit if "Q" in pins else 1 - bit
            elif not name and leaf in design.ports["input"]:
                sources["port:" + leaf] = bit
            else:
                raise SystemExit(f"witness leaf {leaf} is neither a register output nor an input port")
        converted.append(sources)
    return converted


# SIMULATION
class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path, cells)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise SystemExit(f"{path}: pin {master}/{pin} has no direction")
        self.output_ports = set(self.ports["output"])
        self.values = {}

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"no Liberty cell {master}")
        entry = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
        return entry["direction"] if entry else None

    def is_source(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or any(entry["function"] is None and entry["direction"] == "output"
                                        for entry in cell["pins"].values())

    def source(self, name, pin):
        master, pins = self.instances[name]
        if self.cells[master]["sequential"] and not master.startswith("ICG"):
            state = source_value("state:" + base_name(name))
            if pin == "QN":
                return MASK ^ state
            if pin == "Q":
                return state
        return source_value(f"pin:{base_name(name)}/{pin}")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif current not in self.driver:
                port = current
                self.values[current] = 0 if port in HELD_LOW else source_value("port:" + port)
            else:
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                if self.is_source(name):
                    self.values[current] = self.source(name, pin)
                else:
                    names, code = compile_function(self.cells[master]["pins"][pin]["function"])
                    missing = [pins[input_pin] for input_pin in names if pins[input_pin] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    inputs = {input_pin: self.values[pins[input_pin]] for input_pin in names}
                    self.values[current] = eval(code, {}, inputs) & MASK
            stack.pop()
        return self.values[net]

    def points(self):
        """Compared points: register inputs, clock gate enables, SRAM inputs and output ports"""
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if not self.is_source(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "input" or pin in ("CLK", "clk", "SE", "SI"):
                    continue
                points[(base_name(name), pin)] = net
        for port in self.ports["output"]:
            if not port.startswith("scan_out"):
                points[("port", port)] = port
        return points


# PATCH
# Both netlists are simulated on the same vectors, with registers, SRAM outputs and input ports as sources that
# share their values by name. The new logic of each changed point is rebuilt from the new netlist, reusing every
# layout net that carries the same function (or its complement, through one inverter), and the gates that fed
# only the old point are swept. Sign-off's equivalence checks then prove the result.
def build_patch(old, new, locations, prefix, proved):
    old_points = old.points()
    new_points = new.points()
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        raise SystemExit(f"points of the new netlist missing from the layout (added registers are not handled): {missing[:10]}")
    simulated = [point for point in sorted(new_points) if new.value(new_points[point]) != old.value(old_points[point])]
    if proved is None:
        changed = simulated
    else:
        unknown = [point for point in proved if point not in new_points]
        if unknown:
            raise SystemExit(f"changed points not found in the netlists: {unknown}")
        unseen = [point for point in proved if point not in simulated]
        extra = [point for point in simulated if point not in proved]
        if unseen or extra:
            raise SystemExit(f"simulation and proof disagree: proved but not simulated {unseen}, simulated but not proved {extra}")
        changed = proved

    by_value = defaultdict(list)
    for net in list(old.driver) + old.ports["input"]:
        by_value[old.value(net)].append(net)

    instance_of = {}
    for name in old.instances:
        instance_of[base_name(name)] = name

    cells_added = []
    nets_added = []
    rebuilt = {}

    def nearest(candidates, place):
        def distance(net):
            if net not in old.driver or place is None:
                return 0 if net not in old.driver else 1e18
            spot = locations.get(old.driver[net][0])
            return 1e18 if spot is None else abs(spot[0] - place[0]) + abs(spot[1] - place[1])
        return min(candidates, key=lambda net: (distance(net), net))

    def need(net, place):
        if net in rebuilt:
            return rebuilt[net]
        value = new.value(net)
        if value in by_value:
            rebuilt[net] = ("net", nearest(by_value[value], place))
        elif value == 0 or value == MASK:
            name = f"{prefix}_tie_{len(cells_added)}"
            out = f"{prefix}_net_{len(nets_added)}"
            master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
            cells_added.append((name, master, {"H" if value else "L": out}))
            nets_added.append(out)
            rebuilt[net] = ("new", out)
        elif (MASK ^ value) in by_value:
            source = nearest(by_value[MASK ^ value], place)
            name = f"{prefix}_cell_{len(cells_added)}"
            out = f"{prefix}_net_{len(nets_added)}"
            cells_added.append((name, "INVx1_ASAP7_75t_R", {"A": ("net", source), "Y": out}))
            nets_added.append(out)
            rebuilt[net] = ("new", out)
        else:
            if net not in new.driver or new.is_source(new.driver[net][0]):
                raise SystemExit(f"new source {net} has no counterpart in the layout")
            driver, out_pin = new.driver[net]
            master, pins = new.instances[driver]
            name = f"{prefix}_cell_{len(cells_added)}"
            out = f"{prefix}_net_{len(nets_added)}"
            nets_added.append(out)
            rebuilt[net] = ("new", out)
            connections = {out_pin: out}
            entry = (name, master, connections)
            cells_added.append(entry)
            for pin, input_net in pins.items():
                if pin == out_pin:
                    continue
                if new.direction(master, pin) == "output":
                    raise SystemExit(f"{master} has a second output {pin}")
                connections[pin] = need(input_net, place)
        return rebuilt[net]

    reconnect = []
    for point in changed:
        instance, pin = point
        if instance == "port":
            raise SystemExit(f"output port {pin} changed: not handled")
        layout_name = instance_of[instance]
        place = locations.get(layout_name)
        reconnect.append((layout_name, pin, old_points[point], need(new_points[point], place)))

    # Sweep the gates that fed only the old points
    loads = {net: len(sinks) for net, sinks in old.loads.items()}
    for _, _, old_net, _ in reconnect:
        loads[old_net] -= 1
    for _, _, connections in cells_added:
        for value in connections.values():
            if isinstance(value, tuple) and value[0] == "net":
                loads[value[1]] = loads.get(value[1], 0) + 1
    for _, _, _, target in reconnect:
        if target[0] == "net":
            loads[target[1]] = loads.get(target[1], 0) + 1
    removed = []
    queue = [old_net for _, _, old_net, _ in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in old.output_ports or net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in removed or old.is_source(name):
            continue
        master, pins = old.instances[name]
        outputs = [value for pin, value in pins.items() if old.direction(master, pin) == "output"]
        if any(loads.get(output, 0) > 0 or output in old.output_ports for output in outputs):
            continue
        removed.append(name)
        for pin, value in pins.items():
            if old.direction(master, pin) == "input":
                loads[value] -= 1
                queue.append(value)
    return changed, reconnect, cells_added, nets_added, removed


def read_locations(path):
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[normalize(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return locations


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, reconnect, cells_added, nets_added, removed):
    lines = ["# Written by scripts/eco_patch.py", ""]
    lines.append("# NEW NETS AND CELLS")
    for net in nets_added:
        lines.append(f"eco_make_net {tcl_word(net)}")
    for name, master, connections in cells_added:
        lines.append(f"eco_make_cell {tcl_word(name)} {master}")
    for name, master, connections in cells_added:
        for pin, value in sorted(connections.items(), key=lambda item: item[0]):
            if isinstance(value, tuple):
                kind, net = value
                lines.append(f"eco_connect {tcl_word(name)} {pin} {kind} {tcl_word(net)}")
            else:
                lines.append(f"eco_connect {tcl_word(name)} {pin} new {tcl_word(value)}")
    lines.append("")
    lines.append("# CHANGED POINTS")
    for layout_name, pin, old_net, (kind, net) in reconnect:
        lines.append(f"eco_reconnect {tcl_word(layout_name)} {pin} {tcl_word(old_net)} {kind} {tcl_word(net)}")
    lines.append("")
    lines.append("# SWEPT CELLS")
    for name in removed:
        lines.append(f"eco_remove_cell {tcl_word(name)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="functional patch from a resynthesized netlist into a routed layout")
    parser.add_argument("--layout-netlist", required=True, help="netlist written from the routed layout")
    parser.add_argument("--layout-def", help="the routed layout, for cell places")
    parser.add_argument("--expect", help="file of the changed points that the patch must find, one 'ECO changed' line each")
    parser.add_argument("--difference", help="the equivalence checker's report of the two synthesized netlists")
    parser.add_argument("--new-netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-cells", type=int, required=True, help="fail above this many added cells")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    proved = None
    cells = read_liberty(args.liberty)
    old = Design(args.layout_netlist, cells)
    new = Design(args.new_netlist, cells)
    if args.difference:
        proved, witnesses = read_difference(args.difference)
        set_witnesses(witness_sources(witnesses, new))
    locations = read_locations(args.layout_def) if args.layout_def else {}
    changed, reconnect, cells_added, nets_added, removed = build_patch(old, new, locations, args.prefix, proved)

    with open(args.report, "w") as report:
        report.write(f"ECO vectors {WIDTH}, {len(WITNESSES)} witnesses of the proof\n")
        report.write(f"ECO changed points {len(changed)}\n")
        for instance, pin in changed:
            report.write(f"ECO changed {instance}/{pin}\n")
        for layout_name, pin, old_net, target in reconnect:
            report.write(f"ECO reconnect {layout_name}/{pin} from {old_net} to {target[0]} {target[1]}\n")
        for name, master, connections in cells_added:
            report.write(f"ECO added {name} {master} {sorted((pin, value) for pin, value in connections.items())}\n")
        for name in removed:
            report.write(f"ECO swept {name} {old.instances[name][0]}\n")
        report.write(f"ECO cells added {len(cells_added)} swept {len(removed)}\n")
    print(open(args.report).read(), end="")

    if not changed:
        print("ECO FAIL: the new netlist differs from the layout at no point", file=sys.stderr)
        return 1
    if args.expect:
        expected = [line.strip() for line in open(args.expect) if line.startswith("ECO changed ")]
        found = [f"ECO changed {instance}/{pin}" for instance, pin in changed]
        if found != expected:
            print(f"ECO FAIL: changed points {found} differ from {args.expect} {expected}", file=sys.stderr)
            return 1
    if len(cells_added) > args.max_cells:
        print(f"ECO FAIL: {len(cells_added)} cells added, more than {args.max_cells}", file=sys.stderr)
        return 1
    write_tcl(args.tcl, reconnect, cells_added, nets_added, removed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
