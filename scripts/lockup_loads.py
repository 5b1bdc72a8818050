#!/usr/bin/env python3
"""Loads of the top's lock-up latches, read from a layout netlist."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    text = COMMENT.sub(" ", text)
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, word, number, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif word:
            tokens.append(("name", word))
        elif number:
            tokens.append(("number", number))
        elif symbol:
            tokens.append(("symbol", symbol))
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ("name", "endmodule"):
            if current:
                raise NetlistError(f"statement without ';' before endmodule: {render(current)}")
            yield [token]
        elif token == ("symbol", ";"):
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"statement without ';' at the end: {render(current)}")


def render(statement):
    return " ".join(value for _, value in statement)[:160]


class Netlist:
    def __init__(self):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.connections = defaultdict(list)

    def declare(self, statement):
        kind = statement[0][1]
        index = 1
        bounds = None
        if index < len(statement) and statement[index] == ("symbol", "["):
            if [value for _, value in statement[index:index + 5]][2::2] != [":", "]"]:
                raise NetlistError(f"unread range: {render(statement)}")
            bounds = (int(statement[index + 1][1]), int(statement[index + 3][1]))
            index += 5
        names = [value for category, value in statement[index:] if category == "name"]
        symbols = [value for category, value in statement[index:] if category != "name"]
        if not names or any(symbol != "," for symbol in symbols):
            raise NetlistError(f"unread declaration: {render(statement)}")
        for name in names:
            self.widths[name] = bounds
            if kind != "wire":
                self.ports[name] = kind

    def bits(self, expression, statement):
        # A connection's bits, most significant first
        if not expression:
            return []
        if expression[0] == ("symbol", "{"):
            if expression[-1] != ("symbol", "}"):
                raise NetlistError(f"unread concatenation: {render(statement)}")
            result = []
            part = []
            for token in expression[1:-1] + [("symbol", ",")]:
                if token == ("symbol", ","):
                    if not part:
                        raise NetlistError(f"empty part in concatenation: {render(statement)}")
                    result += self.bits(part, statement)
                    part = []
                else:
                    part.append(token)
            return result
        if expression[0][0] == "number":
            if len(expression) != 1:
                raise NetlistError(f"unread constant: {render(statement)}")
            return [None]
        if expression[0][0] != "name":
            raise NetlistError(f"unread connection: {render(statement)}")
        name = expression[0][1]
        rest = [value for _, value in expression[1:]]
        if not rest:
            bounds = self.widths.get(name)
            if bounds is None:
                return [name]
            step = 1 if bounds[1] >= bounds[0] else -1
            return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
        if len(rest) == 3 and rest[0] == "[" and rest[2] == "]" and rest[1].isdigit():
            return [f"{name}[{rest[1]}]"]
        if len(rest) == 5 and rest[0] == "[" and rest[2] == ":" and rest[4] == "]":
            high, low = int(rest[1]), int(rest[3])
            step = 1 if low >= high else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        raise NetlistError(f"unread connection: {render(statement)}")

    def instance(self, statement):
        master, name = statement[0][1], statement[1][1]
        if statement[1][0] != "name" or statement[2] != ("symbol", "(") or statement[-1] != ("symbol", ")"):
            raise NetlistError(f"unread instance: {render(statement)}")
        body = statement[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index:index + 1] != [("symbol", ".")] or body[index + 1][0] != "name" \
                    or body[index + 2] != ("symbol", "("):
                raise NetlistError(f"unread pin of {name}: {render(statement)}")
            pin = body[index + 1][1]
            depth = 1
            end = index + 3
            while depth:
                if end >= len(body):
                    raise NetlistError(f"unbalanced pin {pin} of {name}: {render(statement)}")
                if body[end] == ("symbol", "("):
                    depth += 1
                elif body[end] == ("symbol", ")"):
                    depth -= 1
                end += 1
            bits = self.bits(body[index + 3:end - 1], statement)
            if len(bits) == 1 and body[index + 3] != ("symbol", "{"):
                pins[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            index = end
            if index < len(body):
                if body[index] != ("symbol", ",") or index + 1 == len(body):
                    raise NetlistError(f"unread pin list of {name}: {render(statement)}")
                index += 1
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None:
                self.connections[net].append((name, pin))

    def assign(self, statement):
        equals = statement.index(("symbol", "="))
        left = self.bits(statement[1:equals], statement)
        right = self.bits(statement[equals + 1:], statement)
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {render(statement)}")
        for target, source in zip(left, right):
            if source is not None:
                self.connections[source].append(("assign", target))


def read_netlist(path):
    netlist = Netlist()
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = 0
    for statement in statements(tokens):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be the flat top")
        elif head == "endmodule":
            continue
        elif head in DECLARATIONS:
            netlist.declare(statement)
        elif head == "assign" and ("symbol", "=") in statement:
            netlist.assign(statement)
        elif statement[0][0] == "name" and len(statement) >= 4:
            netlist.instance(statement)
        else:
            raise NetlistError(f"unread statement: {render(statement)}")
    if not modules:
        raise NetlistError("no module")
    return netlist


def ends(netlist, net, source, repeater, path, seen):
    # Loads of a net, followed through repeaters and assigns to the pins and ports they reach
    if net in seen:
        return [(f"loop at {net}", path)]
    seen.add(net)
    found = []
    for name, pin in netlist.connections[net]:
        if (name, pin) == source:
            continue
        if name == "assign":
            found += ends(netlist, pin, None, repeater, path + [f"assign {pin}"], seen)
            continue
        master = netlist.instances[name][0]
        if repeater.match(master) and pin == "A":
            output = netlist.instances[name][1].get("Y")
            if output is None:
                found.append((f"{name}/A", path + [name]))
            else:
                found += ends(netlist, output, (name, "Y"), repeater, path + [name], seen)
        else:
            found.append((f"{name}/{pin}", path))
    base = net.split("[")[0]
    if netlist.ports.get(base) in ("output", "inout"):
        found.append((f"port {net}", path))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--latch", default="DLLx1_ASAP7_75t_R", help="master of the lock-up latch")
    parser.add_argument("--pattern", default="scan_lockup_*", help="latch names that the SDC exception matches")
    parser.add_argument("--partition", default="d2d_module", help="master of the partition")
    parser.add_argument("--repeaters", default=r"^(BUFx|HB\d|INVx)\w*_ASAP7_75t_(R|L|SL)$",
                        help="masters passed through, with input A and output Y")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1
    repeater = re.compile(args.repeaters)

    failures = 0
    latches = sorted(name for name, (master, _) in netlist.instances.items() if master == args.latch)
    for name in latches:
        pins = netlist.instances[name][1]
        output = pins.get("Q")
        loads = [] if output is None else ends(netlist, output, (name, "Q"), repeater, [], set())
        text = ", ".join(load + (f" through {' '.join(path)}" if path else "") for load, path in loads)
        print(f"LATCH {name} loads {text or 'nothing'}")
        if not fnmatch.fnmatchcase(name, args.pattern):
            print(f"FAIL {name}: name outside {args.pattern}, so the SDC exception misses it")
            failures += 1
        if len(loads) != 1:
            print(f"FAIL {name}: {len(loads)} loads, expected exactly one partition scan_in")
            failures += 1
        for load, _ in loads:
            match = re.fullmatch(r"(\S+)/scan_in\[(\d+)\]", load)
            if not match or netlist.instances[match.group(1)][0] != args.partition:
                print(f"FAIL {name}: load {load} is not a scan_in pin of a {args.partition}")
                failures += 1
                continue
            expected = re.fullmatch(r"scan_lockup_(\d+)_(\S+)", name)
            if expected and (expected.group(2), expected.group(1)) != (match.group(1), match.group(2)):
                print(f"FAIL {name}: load {load}, the name gives {expected.group(2)}/scan_in[{expected.group(1)}]")
                failures += 1

    # The exception must cover the latches and nothing else
    for name, (master, _) in sorted(netlist.instances.items()):
        if fnmatch.fnmatchcase(name, args.pattern) and master != args.latch:
            print(f"FAIL {name}: a {master} inside {args.pattern}, so the SDC exception covers it")
            failures += 1

    if not latches:
        print(f"FAIL {args.netlist}: no {args.latch} instance")
        return 1
    if failures:
        print(f"FAIL {failures} problems in {len(latches)} lock-up latches of {args.netlist}")
        return 1
    print(f"PASS {len(latches)} lock-up latches of {args.netlist}, each loads one {args.partition} scan_in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
