#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

SHARED = "(shared by several units)"
UNCHARGED = "(ports fed by no register)"
LEVEL_TOP = "(the level's own top)"


def fail(message):
    print(f"cell_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
# Pin directions of every cell, and which cells are registers and clock gates
def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    cell = None
    pin = None
    with opener(path, "rt") as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"pins": {}, "kind": "logic"})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                cells[cell]["pins"][pin] = match.group(1)
                continue
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cells[cell]["kind"] = "gate"
            elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and cells[cell]["kind"] == "logic":
                cells[cell]["kind"] = "register"


# NETLIST
IDENTIFIER = re.compile(r"[\w$]+(\[\d+\])?")


def tokens(text):
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char.isalnum() or char in "_$":
            match = IDENTIFIER.match(text, position)
            yield match.group(0)
            position = match.end()
        else:
            yield char
            position += 1


def statements(body):
    statement = []
    for token in tokens(body):
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        fail(f"unparsed text at the end of a module: {' '.join(statement[:8])}")


def module_body(path, name):
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(name) + r"\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {name} in {path}")
    body = match.group(0)
    return body[body.index(";") + 1:]


def port_declaration(statement):
    names = statement[1:]
    bits = [None]
    if names and names[0] == "[":
        high, low = int(names[1]), int(names[3])
        bits = range(min(high, low), max(high, low) + 1)
        names = names[5:]
    for name in names:
        if name != ",":
            for bit in bits:
                yield name if bit is None else f"{name}[{bit}]"


# Port directions of a hardened block, from its own netlist
def block_pins(path, name):
    pins = {}
    for statement in statements(module_body(path, name)):
        if statement[0] in ("input", "output", "inout"):
            for port in port_declaration(statement):
                pins[re.sub(r"\[\d+\]$", "", port)] = statement[0]
    return pins


def read_instances(path, top):
    instances = []
    for statement in statements(module_body(path, top)):
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            continue
        if head == "assign":
            fail(f"assign statements are not handled: {' '.join(statement[:8])}")
        if len(statement) < 3 or statement[2] != "(":
            fail(f"unparsed statement: {' '.join(statement[:8])}")
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                if statement[index + 2] != "(":
                    fail(f"unparsed pin {pin} of {name}")
                nets = []
                index += 3
                while statement[index] != ")":
                    if statement[index] not in ("{", "}", ","):
                        nets.append(statement[index])
                    index += 1
                pins[pin] = nets
            index += 1
        instances.append((master, name, pins))
    return instances


# BREAKDOWN
# Synthesis keeps the instance path of registers and macros only. Every other cell is charged to the units
# whose registers, macros or clock gates it feeds, or, if it feeds only output ports, to those that drive it.
def breakdown(instances, cells, depth):
    count = len(instances)
    kinds = []
    units = []
    inputs = []
    outputs = []
    for master, name, pins in instances:
        if master not in cells:
            fail(f"{name}: no Liberty cell or block {master}")
        kind = cells[master]["kind"]
        kinds.append(kind)
        parts = name.split(".")
        named = kind in ("register", "macro")
        if not named:
            units.append(None)
        elif len(parts) > 1:
            units.append(".".join(parts[:min(depth, len(parts) - 1)]))
        else:
            units.append(name if kind == "macro" else LEVEL_TOP)
        ins, outs = [], []
        for pin, nets in pins.items():
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                fail(f"{name}: {master} has no pin {pin}")
            (outs if direction == "output" else ins).extend(nets)
        inputs.append(ins)
        outputs.append(outs)

    driver = {}
    for position in range(count):
        for net in outputs[position]:
            if net in driver:
                fail(f"net {net} has two drivers")
            driver[net] = position

    # Cells in front of a cell's inputs, up to the next register, macro or port
    def cone(position):
        found = set()
        stack = list(inputs[position])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or source in found:
                continue
            found.add(source)
            if units[source] is None:
                stack.extend(inputs[source])
        return found

    charged = [set() for _ in range(count)]
    for position in range(count):
        if units[position] is not None:
            for source in cone(position):
                if units[source] is None:
                    charged[source].add(units[position])

    # In front of output ports only
    for position in range(count):
        if units[position] is None and not charged[position]:
            charged[position] = {units[source] for source in cone(position) if units[source] is not None}

    rows = defaultdict(lambda: {"register": 0, "gate": 0, "logic": 0, "macro": 0})
    for position in range(count):
        if units[position] is not None:
            unit = units[position]
        elif len(charged[position]) == 1:
            unit = next(iter(charged[position]))
        elif charged[position]:
            unit = SHARED
        else:
            unit = UNCHARGED
        rows[unit][kinds[position]] += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description="Cell count of a synthesized netlist by RTL unit")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", type=Path,
                        help="Liberty files; by default the list in libraries.txt beside the netlist")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "MODULE"),
                        help="a hardened block instantiated in the netlist, with its own netlist for its pins")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    arguments = parser.parse_args()

    libraries = arguments.liberty
    if not libraries:
        listing = arguments.netlist.parent / "libraries.txt"
        if not listing.exists():
            fail(f"no --liberty and no {listing}")
        libraries = [Path(line.strip()) for line in listing.read_text().splitlines() if line.strip()]
    cells = {}
    for library in libraries:
        if not library.exists():
            fail(f"no Liberty file {library}")
        read_liberty(library, cells)
    for name, cell in cells.items():
        if cell["kind"] == "logic" and "_ASAP7_" not in name:
            cell["kind"] = "macro"
    for netlist, module in arguments.block:
        cells[module] = {"pins": block_pins(netlist, module), "kind": "macro"}

    instances = read_instances(arguments.netlist, arguments.top)
    rows = breakdown(instances, cells, arguments.depth)
    total = sum(sum(row.values()) for row in rows.values())
    if total != len(instances):
        fail(f"counted {total} cells of {len(instances)}")

    columns = ("register", "gate", "logic", "macro")
    print(f"# {arguments.netlist}, module {arguments.top}: {len(instances)} cells")
    print(f"{'unit':28s} {'registers':>9s} {'gates':>6s} {'logic':>7s} {'macros':>6s} {'total':>7s} {'share':>6s}")
    order = sorted(rows, key=lambda unit: (unit.startswith("("), -sum(rows[unit].values())))
    for unit in order:
        row = rows[unit]
        cells_in_unit = sum(row.values())
        print(f"{unit:28s} {row['register']:9d} {row['gate']:6d} {row['logic']:7d} {row['macro']:6d} "
              f"{cells_in_unit:7d} {100.0 * cells_in_unit / len(instances):5.1f}%")
    sums = {column: sum(row[column] for row in rows.values()) for column in columns}
    print(f"{'total':28s} {sums['register']:9d} {sums['gate']:6d} {sums['logic']:7d} {sums['macro']:6d} "
          f"{len(instances):7d}")


if __name__ == "__main__":
    main()
