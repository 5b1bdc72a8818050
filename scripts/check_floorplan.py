#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
SCAN_CHAINS = 8
PHYSICAL_LANES = 68
LANES_PER_GROUP = 17
REPAIR_POSITION = 8
MAX_CHANNEL_UM = 12.0
TOP_LAYER = {"d2d_module": "M6", "d2d_adapter": "M7"}
SUPPLY_LAYER = {"d2d_module": "M6", "d2d_adapter": "M9"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_tie_(\d+)_(\d+)$")
REG_BUS_REPEATER = re.compile(r"^regbus_(\d)_(req|rsp)_(\d+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}


class Failures:
    def __init__(self):
        self.items = defaultdict(list)
        self.passed = set()

    def check(self, name, condition, message):
        if condition:
            self.passed.add(name)
        else:
            self.items[name].append(message)

    def failed(self):
        return set(self.items)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def read_setup(path):
    """Plain settings, and braced lists that may run over several lines, as their words joined by spaces."""
    settings = {}
    with open(path) as handle:
        lines = iter(handle.read().splitlines())
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            body = line[line.index("{") + 1:]
            while body.count("{") >= body.count("}"):
                body += " " + next(lines, "}")
            value = " ".join(body[:body.rindex("}")].split())
        settings[name] = value
    return settings


def spare_plan(settings):
    """Columns, rows and the cells of one cluster as (master, count) from the flow settings, or None."""
    try:
        columns, rows = int(settings["spare_columns"]), int(settings["spare_rows"])
        words = settings["spare_mix"].split()
        mix = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]
    except (KeyError, ValueError, IndexError):
        return None
    if columns < 1 or rows < 1 or not mix or len(words) % 2:
        return None
    return columns, rows, mix


def spare_clusters(layout):
    """Spare cells by cluster number, as lists of instance names, and tie cells by cluster number."""
    spares, ties = defaultdict(list), defaultdict(list)
    for name in layout.components:
        match = SPARE_TIE.match(name) or SPARE.match(name)
        if match:
            (ties if name.startswith("spare_tie_") else spares)[int(match.group(1))].append(name)
    return spares, ties


def centroid(layout, names):
    points = [layout.components[name]["location"] for name in names if layout.components[name]["location"]]
    if not points:
        return None
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


def format_point(point):
    return "none" if point is None else f"({point[0]:.2f}, {point[1]:.2f})"


def core_box(layout, row_height=0.27):
    if not layout.rows:
        return None
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows) + row_height)


def standard_cells(layout):
    return [name for name, item in layout.components.items()
            if STANDARD_CELL.search(item["master"]) and not PHYSICAL.match(item["master"])]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {section} section")
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS")
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = [int(value) / self.dbu for value in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, y / self.dbu))

        self.components = {}
        for item in def_statements(text, "COMPONENTS"):
            words = item.split()
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else None,
                "location": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }

        self.pins = {}
        for item in def_statements(text, "PINS"):
            words = item.split()
            name = unescape(words[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            net = re.search(r"\+\s+NET\s+(\S+)", item)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "net": unescape(net.group(1)) if net else None,
            }

        self.nets = {}
        self.net_of = {}
        for item in def_statements(text, "NETS"):
            words = item.split()
            name = unescape(words[1])
            head = item.split("+")[0]
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name

    def edge_of(self, location, tolerance=1.0):
        x0, y0, x1, y1 = self.die
        x, y = location
        if abs(y - y0) <= tolerance:
            return "south"
        if abs(y - y1) <= tolerance:
            return "north"
        if abs(x - x0) <= tolerance:
            return "west"
        if abs(x - x1) <= tolerance:
            return "east"
        return "inside"

    def instances_of(self, master):
        return sorted((name for name, item in self.components.items() if item["master"] == master),
                      key=lambda name: [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)])

    def follow_loads(self, net, seen=None):
        """Inputs reached from a net, through buffers and inverters."""
        seen = seen or set()
        if net in seen or net not in self.nets:
            return []
        seen.add(net)
        reached = []
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                reached.append(("PIN", pin))
                continue
            master = self.components.get(inst, {}).get("master", "")
            if PASS_THROUGH.match(master) and pin == "A":
                output = self.net_of.get((inst, "Y"))
                if output:
                    reached += self.follow_loads(output, seen)
            else:
                reached.append((inst, pin))
        return reached

    def source_port(self, net, seen=None):
        """The input port that drives a net, traced back through buffers and inverters."""
        seen = seen or set()
        if net is None or net in seen or net not in self.nets:
            return None
        seen.add(net)
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                return pin
            master = self.components.get(inst, {}).get("master", "")
            if PASS_THROUGH.match(master) and pin == "Y":
                return self.source_port(self.net_of.get((inst, "A")), seen)
        return None

    def driver(self, net, seen=None):
        """The driving pin of a net, traced back through buffers and inverters."""
        seen = seen or set()
        if net in seen or net not in self.nets:
            return None
        seen.add(net)
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                continue
            master = self.components.get(inst, {}).get("master", "")
            if PASS_THROUGH.match(master) and pin == "Y":
                source = self.net_of.get((inst, "A"))
                return self.driver(source, seen) if source else None
            if pin in ("QN", "Q", "Y") or master == "d2d_module":
                return inst, pin, master
        for inst, pin in self.nets[net]:
            if inst == "PIN" and self.pins.get(pin, {}).get("use") == "SIGNAL":
                return "PIN", pin, "port"
        return None


def logical_lane(lane):
    group, position = divmod(lane, LANES_PER_GROUP)
    if position == REPAIR_POSITION:
        return None
    if position > REPAIR_POSITION:
        position -= 1
    return group * (LANES_PER_GROUP - 1) + position


def lane_pins(lane):
    names = [f"tx_lane[{4 * lane + slot}]" for slot in range(4)]
    names += [f"rx_lane[{4 * lane + slot}]" for slot in range(4)]
    logical = logical_lane(lane)
    if logical is not None:
        names += [f"flit_in_data[{4 * logical + slot}]" for slot in range(4)]
        names += [f"flit_out_data[{4 * logical + slot}]" for slot in range(4)]
    return names


def check_layers(layout, settings, level, result):
    top = TOP_LAYER[level]
    result.check("layers", settings.get("max_signal_layer") == top,
                 f"flow setting max_signal_layer is {settings.get('max_signal_layer')}, the plan gives {top}")
    for name, pin in layout.pins.items():
        if pin["layer"] is None:
            result.check("layers", False, f"pin {name} has no layer")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            result.check("layers", pin["layer"] == SUPPLY_LAYER[level],
                         f"supply pin {name} is on {pin['layer']}, the plan gives {SUPPLY_LAYER[level]}")
        else:
            result.check("layers", layer_index(pin["layer"]) <= layer_index(top),
                         f"pin {name} is on {pin['layer']}, above {top}")


def check_scan_common(layout, settings, result):
    result.check("chains", settings.get("scan_chains") == str(SCAN_CHAINS),
                 f"flow setting scan_chains is {settings.get('scan_chains')}, the plan gives {SCAN_CHAINS}")
    plain = [name for name, item in layout.components.items()
             if re.match(r"^DFF", item["master"]) and not SPARE.match(name)]
    result.check("chains", not plain, f"{len(plain)} flops without scan, first {plain[:1]}")


def check_spares(layout, settings, box, result):
    plan = spare_plan(settings)
    if plan is None:
        result.check("spares", False, "flow settings spare_columns, spare_rows or spare_mix missing or unreadable")
        return
    columns, rows, mix = plan
    spares, ties = spare_clusters(layout)

    # Count and mix
    planned = columns * rows * sum(count for _, count in mix)
    found = sum(len(names) for names in spares.values())
    result.check("spares", found == planned,
                 f"{found} spare cells, the plan has {columns} x {rows} clusters of {sum(count for _, count in mix)} = {planned}")
    for cluster in sorted(set(spares) | set(range(columns * rows))):
        counts = defaultdict(int)
        for name in spares.get(cluster, []):
            counts[layout.components[name]["master"]] += 1
        result.check("spares", dict(counts) == dict(mix),
                     f"cluster {cluster} holds {dict(sorted(counts.items())) or 'nothing'}, not the planned mix")
    cells = len(standard_cells(layout))
    share = 100.0 * found / cells if cells else 0.0
    print(f"spare cells {found} in {len(spares)} clusters, {share:.2f} % of {cells} standard cells "
          f"(spares and ties counted, taps and fill left out)")
    result.check("spares", share >= 1.0, f"spare cells are {share:.2f} % of the standard cells, under 1 %")

    # Grid
    if box is None:
        result.check("spare_pitch", False, "no box for the spare grid (no rows or partitions)")
    else:
        pitch_x, pitch_y = (box[2] - box[0]) / columns, (box[3] - box[1]) / rows
        for cluster in range(columns * rows):
            row, column = divmod(cluster, columns)
            planned_centre = (box[0] + pitch_x * (column + 0.5), box[1] + pitch_y * (row + 0.5))
            found_centre = centroid(layout, spares.get(cluster, []))
            result.check("spare_pitch", found_centre is not None
                         and abs(found_centre[0] - planned_centre[0]) <= pitch_x / 4
                         and abs(found_centre[1] - planned_centre[1]) <= pitch_y / 4,
                         f"cluster {cluster} centroid of cell origins {format_point(found_centre)} is not within a quarter "
                         f"pitch ({pitch_x / 4:.2f} x {pitch_y / 4:.2f} um) of its grid point "
                         f"({planned_centre[0]:.2f}, {planned_centre[1]:.2f})")

    # Ties
    fanout = int(settings.get("spare_tie_fanout", 0) or 0)
    result.check("spare_ties", fanout > 0, "flow setting spare_tie_fanout missing")
    result.check("spare_ties", bool(ties), "no spare tie cells")
    for cluster, names in sorted(ties.items()):
        for tie in names:
            # The tie's net is the one on its output pin (L); it must not share the tie's name, since a
            # netlist with a wire and a cell of one name can't be read back
            net = layout.net_of.get((tie, "L"))
            members = layout.nets.get(net) if net else None
            result.check("spare_ties", net != tie, f"net {tie} has the name of its tie cell")
            result.check("spare_ties", layout.components[tie]["master"] == settings.get("spare_tie"),
                         f"{tie} is {layout.components[tie]['master']}, the plan has {settings.get('spare_tie')}")
            if members is None:
                result.check("spare_ties", False, f"no net on {tie}/L")
                continue
            loads = [(inst, pin) for inst, pin in members if inst != tie]
            strangers = [f"{inst}/{pin}" for inst, pin in loads if not SPARE.match(inst) or pin in OUTPUT_PINS]
            result.check("spare_ties", not strangers, f"net {tie} reaches {strangers[:3]}, not only spare inputs")
            result.check("spare_ties", len(loads) <= fanout, f"net {tie} drives {len(loads)} pins, over {fanout}")
            result.check("spare_ties", len(loads) < len(members), f"net {tie} is not driven by its tie cell")

    # Outputs and scan
    for names in spares.values():
        for name in names:
            master = layout.components[name]["master"]
            for pin in sorted(OUTPUT_PINS):
                net = layout.net_of.get((name, pin))
                result.check("spare_outputs", net is None, f"{name}/{pin} drives net {net}")
            for pin in ("SI", "SE"):
                net = layout.net_of.get((name, pin))
                result.check("spare_scan", net is None, f"{name}/{pin} is on net {net}")
            result.check("spare_scan", not master.startswith("SDF"), f"{name} is a scan flop ({master})")


def check_reg_bus(layout, settings, result):
    """Register-bus repeaters as planned: count per slice, master, fixed, chained from net to net,
    every chain of a slice and direction equally long, and each station within its block."""
    try:
        master = settings["reg_bus_repeater"]
        planned = [int(value) for value in settings["reg_bus_repeaters"].split()]
        request_bits = int(settings["reg_bus_request_bits"]) + 1  # with the clock request
        response_bits = int(settings["reg_bus_response_bits"])
        columns = int(settings["reg_bus_columns"])
        pitch = float(settings["reg_bus_column_pitch"])
    except (KeyError, ValueError):
        result.check("reg_bus", False, "flow settings of the register bus missing or unreadable")
        return
    chains = defaultdict(dict)
    for name, item in layout.components.items():
        match = REG_BUS_REPEATER.match(name)
        if not match:
            continue
        module, direction, bit, index = int(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4))
        chains[(module, direction)].setdefault(bit, {})[index] = name
        result.check("reg_bus", item["master"] == master, f"{name} is {item['master']}, the plan has {master}")
        result.check("reg_bus", item["status"] in ("FIXED", "FIRM"), f"{name} is {item['status']}, not fixed")
    for module, count in enumerate(planned):
        found = sum(len(chain) for direction in ("req", "rsp") for chain in chains.get((module, direction), {}).values())
        result.check("reg_bus", found == count, f"u_slice{module} has {found} bus repeaters, the plan has {count}")
        print(f"register bus u_slice{module}: {found} repeaters")
        for direction, bits in (("req", request_bits), ("rsp", response_bits)):
            found_chains = chains.get((module, direction), {})
            if count == 0:
                continue
            result.check("reg_bus", sorted(found_chains) == list(range(bits)),
                         f"u_slice{module} {direction}: {len(found_chains)} chains, the plan has {bits}")
            lengths = {len(chain) for chain in found_chains.values()}
            result.check("reg_bus", len(lengths) == 1, f"u_slice{module} {direction}: chains of lengths {sorted(lengths)}")
            for bit, chain in found_chains.items():
                for index in range(1, len(chain)):
                    if index not in chain or index - 1 not in chain:
                        result.check("reg_bus", False, f"u_slice{module} {direction} bit {bit} misses repeater {index}")
                        break
                    net = layout.net_of.get((chain[index - 1], "Y"))
                    result.check("reg_bus", net is not None and layout.net_of.get((chain[index], "A")) == net,
                                 f"{chain[index - 1]} does not drive {chain[index]}")
            for index in range(max(lengths) if lengths else 0):
                xs = [layout.components[chain[index]]["location"][0] for chain in found_chains.values()
                      if index in chain and layout.components[chain[index]]["location"]]
                if xs:
                    result.check("reg_bus", max(xs) - min(xs) <= columns * pitch + 8.0,
                                 f"u_slice{module} {direction} station {index} spreads over {max(xs) - min(xs):.1f} um")


def check_module(layout, outline, settings, sizes, result):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0

    # Outline and utilization
    result.check("utilization", abs(float(settings.get("core_utilization", 0)) - TARGET_UTILIZATION) < 1e-6,
                 f"flow setting core_utilization is {settings.get('core_utilization')}")
    result.check("outline", width > height and 2.5 <= width / height <= 3.5,
                 f"outline {width:.1f} x {height:.1f} um is not about 3:1 with the long side south")
    if not outline.rows:
        result.check("utilization", False, "outline DEF has no rows")
    else:
        core = (min(row[0] for row in outline.rows), min(row[1] for row in outline.rows),
                max(row[2] for row in outline.rows), max(row[3] for row in outline.rows))
        row_height = 0.27
        core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
        missing = sorted({item["master"] for item in outline.components.values() if item["master"] not in sizes})
        result.check("utilization", not missing, f"no LEF size for {missing[:3]}")
        area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                   for item in outline.components.values() if item["master"] in sizes)
        utilization = area / core_area
        print(f"utilization at the start {100 * utilization:.1f} % ({area:.0f} um2 over {core_area:.0f} um2)")
        result.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * utilization:.1f} % is not within "
                     f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * TARGET_UTILIZATION:.0f} %")

    # Pins
    for name, pin in layout.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["location"] is None:
            result.check("pin_sides", False, f"pin {name} is not placed")
            continue
        result.check("pin_sides", layout.edge_of(pin["location"]) == "south",
                     f"pin {name} is on the {layout.edge_of(pin['location'])} edge, not south")
    clock = layout.pins.get("clk_core")
    result.check("pin_sides", clock is not None and clock["location"] is not None
                 and abs(clock["location"][0] - (x0 + x1) / 2) <= 2.0,
                 "clk_core is not at the centre of the south edge")
    previous_east = None
    slices = []
    for lane in range(PHYSICAL_LANES):
        names = lane_pins(lane)
        missing = [name for name in names if name not in layout.pins or layout.pins[name]["location"] is None]
        if missing:
            result.check("pin_sides", False, f"lane {lane} has no pin {missing[0]}")
            slices.append(None)
            continue
        xs = [layout.pins[name]["location"][0] for name in names]
        slices.append((min(xs), max(xs)))
        if previous_east is not None:
            result.check("pin_sides", min(xs) > previous_east,
                         f"lane {lane} pins are not east of lane {lane - 1}")
        previous_east = max(xs)

    # Retry SRAMs
    srams = layout.instances_of("fakeram_256x64")
    result.check("macros", len(srams) == 4, f"{len(srams)} fakeram_256x64, the plan has 4")
    core_top = y1 - float(settings.get("core_margin", 0))
    for group, name in enumerate(srams):
        sram = layout.components[name]
        result.check("halos", sram["halo"] is not None and all(value > 0 for value in sram["halo"]),
                     f"{name} has no halo")
        result.check("macros", sram["orient"] == "N", f"{name} is {sram['orient']}, its pin edge must face west (N)")
        if sram["location"] is None or "fakeram_256x64" not in sizes:
            result.check("macros", False, f"{name} is not placed or has no size")
            continue
        sram_width, sram_height = sizes["fakeram_256x64"]
        x, y = sram["location"]
        result.check("macros", abs(y + sram_height - core_top) <= 0.5, f"{name} is not on the north edge")
        span = [item for item in slices[group * LANES_PER_GROUP:(group + 1) * LANES_PER_GROUP] if item]
        if span:
            result.check("macros", min(item[0] for item in span) - 1.0 <= x + sram_width / 2 <= max(item[1] for item in span) + 1.0,
                         f"{name} does not stand above lane group {group}")

    # Scan chains
    check_scan_common(layout, settings, result)
    for chain in range(SCAN_CHAINS):
        head = layout.pins.get(f"scan_in[{chain}]")
        tail = layout.pins.get(f"scan_out[{chain}]")
        if head is None or tail is None or head["net"] is None or tail["net"] is None:
            result.check("chains", False, f"chain {chain} has no connected scan_in or scan_out port")
            continue
        loads = layout.follow_loads(head["net"])
        result.check("chains", any(pin == "SI" for _, pin in loads), f"scan_in[{chain}] reaches no SI pin")
        driver = layout.driver(tail["net"])
        result.check("chains", driver is not None and driver[2].startswith("SDF"),
                     f"scan_out[{chain}] is not driven by a scan flop ({driver})")

    # Spare cells, on a grid over the core
    check_spares(layout, settings, core_box(layout), result)


def check_adapter(layout, settings, sizes, result):
    x0, y0, x1, y1 = layout.die

    partitions = layout.instances_of("d2d_module")
    result.check("macros", len(partitions) == 4, f"{len(partitions)} d2d_module, the plan has 4")
    result.check("macros", float(settings.get("channel_width", 99)) <= MAX_CHANNEL_UM,
                 f"flow setting channel_width is {settings.get('channel_width')}")
    spans = []
    for name in partitions:
        item = layout.components[name]
        result.check("halos", item["halo"] is not None, f"{name} has no halo")
        result.check("macros", item["orient"] == "N", f"{name} is {item['orient']}, the plan has R0 (N)")
        if item["location"] is None or "d2d_module" not in sizes:
            result.check("macros", False, f"{name} is not placed or has no LEF size")
            continue
        width, height = sizes["d2d_module"]
        spans.append((item["location"][0], item["location"][0] + width, item["location"][1]))
    if len(spans) == 4:
        result.check("macros", len({round(span[2], 3) for span in spans}) == 1, "partitions are not in one row")
        for index in range(1, 4):
            channel = spans[index][0] - spans[index - 1][1]
            print(f"channel {index} {channel:.2f} um")
            result.check("macros", 0 < channel <= MAX_CHANNEL_UM,
                         f"channel {index} is {channel:.2f} um, or partitions are not west to east")

    srams = layout.instances_of("fakeram7_256x256")
    result.check("macros", len(srams) == 4, f"{len(srams)} fakeram7_256x256, the plan has 4")
    for index, name in enumerate(srams):
        item = layout.components[name]
        result.check("halos", item["halo"] is not None and all(value > 0 for value in item["halo"]),
                     f"{name} has no halo")
        result.check("macros", item["orient"] == "N", f"{name} is {item['orient']}")
        if len(spans) == 4 and item["location"] and "fakeram7_256x256" in sizes:
            centre = item["location"][0] + sizes["fakeram7_256x256"][0] / 2
            result.check("macros", spans[index][0] <= centre <= spans[index][1]
                         and item["location"][1] + sizes["fakeram7_256x256"][1] <= spans[index][2],
                         f"{name} is not in the spine under u_module{index}")

    sides = [(r"^phy(\d)_", "south"), (r"^fab(\d)_", "north"), (r"^ahb_", "west"), (r"^clk_core$", "north")]
    for name, pin in layout.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["location"] is None:
            result.check("pin_sides", False, f"pin {name} is not placed")
            continue
        for pattern, side in sides:
            match = re.match(pattern, name)
            if not match:
                continue
            result.check("pin_sides", layout.edge_of(pin["location"]) == side,
                         f"pin {name} is on the {layout.edge_of(pin['location'])} edge, not {side}")
            if match.groups() and len(spans) == 4:
                span = spans[int(match.group(1))]
                result.check("pin_sides", span[0] - 1.0 <= pin["location"][0] <= span[1] + 1.0,
                             f"pin {name} is not at its module")
    clock = layout.pins.get("clk_core")
    if clock and clock["location"] and len(spans) == 4:
        result.check("pin_sides", spans[1][1] <= clock["location"][0] <= spans[2][0],
                     "clk_core is not over the middle channel")

    check_scan_common(layout, settings, result)
    for chain in range(SCAN_CHAINS):
        head = layout.pins.get(f"scan_in[{chain}]")
        tail = layout.pins.get(f"scan_out[{chain}]")
        if head is None or tail is None or head["net"] is None or tail["net"] is None:
            result.check("chains", False, f"chain {chain} has no connected scan_in or scan_out port")
            continue
        loads = layout.follow_loads(head["net"])
        result.check("chains", any(pin == "SI" for _, pin in loads), f"scan_in[{chain}] reaches no SI pin")
        # The port is gated by scan_en: an AND whose A input carries the last partition's chain
        driver = layout.driver(tail["net"])
        gated = driver is not None and driver[2].startswith("AND2") and driver[1] == "Y"
        enable = layout.net_of.get((driver[0], "B")) if gated else None
        result.check("chains", gated and layout.source_port(enable) == "scan_en",
                     f"scan_out[{chain}] is not gated by scan_en ({driver})")
        source = layout.net_of.get((driver[0], "A")) if gated else None
        end = layout.driver(source) if source else None
        result.check("chains", end is not None and end[0] == (partitions[-1] if partitions else None),
                     f"scan_out[{chain}] does not carry the last partition's chain ({end})")
        for name in partitions:
            net = layout.net_of.get((name, f"scan_in[{chain}]"))
            driver = layout.driver(net) if net else None
            result.check("chains", driver is not None and driver[2].startswith("DLL"),
                         f"{name}/scan_in[{chain}] has no lock-up latch before it ({driver})")

    # Spare cells, on a grid over the spine from the core's south edge to the partitions' halo
    core = core_box(layout)
    bottoms = [span[2] for span in spans]
    box = None
    if core and bottoms:
        box = (core[0], core[1], core[2], min(bottoms) - float(settings.get("partition_halo", 0)))
    check_spares(layout, settings, box, result)

    # Register bus, repeaters by plan
    check_reg_bus(layout, settings, result)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level")
    parser.add_argument("--level", choices=sorted(TOP_LAYER), required=True)
    parser.add_argument("--setup", required=True, help="the level's flow settings (setup.tcl)")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--outline", help="DEF of the floorplan before taps and scan (partition)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for cell and macro sizes")
    parser.add_argument("--expect-fail", help="file listing the checks that must fail")
    args = parser.parse_args()

    settings = read_setup(args.setup)
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.placed)
    result = Failures()
    check_layers(layout, settings, args.level, result)
    if args.level == "d2d_module":
        if not args.outline:
            parser.error("--outline is needed for d2d_module")
        check_module(layout, Layout(args.outline), settings, sizes, result)
    else:
        check_adapter(layout, settings, sizes, result)

    for name in sorted(result.passed | result.failed()):
        messages = result.items.get(name, [])
        print(f"{'FAIL' if messages else 'PASS'} {name}" + (f" ({len(messages)})" if messages else ""))
        for message in messages[:5]:
            print(f"    {message}")
        if len(messages) > 5:
            print(f"    and {len(messages) - 5} more")

    if args.expect_fail:
        with open(args.expect_fail) as handle:
            expected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        missed = expected - result.failed()
        if missed:
            print(f"BAD CASE NOT DETECTED: {', '.join(sorted(missed))} passed")
            return 1
        print(f"bad case detected: {', '.join(sorted(expected))} failed as expected")
        return 0
    if result.failed():
        print(f"CHECK FAILED: {', '.join(sorted(result.failed()))}")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
