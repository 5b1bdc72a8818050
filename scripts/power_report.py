#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys
import tomllib

PARTITION = "d2d_module"
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V")


def fail(message):
    sys.exit(f"power_report: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail(f"{report['name']}: no figure {name} in report.json")
    return float(value)


# The run must have read the layout that is in the build now
def check_layout(report, layout):
    key = next((key for key in report["inputs"] if key.endswith(f"{report['name']}/6_final.def")), None)
    if key is None:
        fail(f"{report['name']}: report.json names no 6_final.def among its inputs")
    if report["inputs"][key] != sha256(layout):
        fail(f"{report['name']}: the run read another layout than {layout}")


def sram_rows(instances):
    liberty_mw = 0.0
    srams = {}
    partitions = []
    with open(instances) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unread header in {instances}: {header}")
        for row in reader:
            if row[1].startswith("fakeram"):
                liberty_mw += float(row[-1]) * 1e3
                srams[row[1]] = srams.get(row[1], 0) + 1
            elif row[1] == PARTITION:
                partitions.append(row[0])
    return srams, liberty_mw, partitions


def split(level, run, limits, partition_mw):
    report = json.loads((run / "report.json").read_text())
    if report.get("name") != level:
        fail(f"{run}/report.json is the run of {report.get('name')}, not of {level}")
    check = report["checks"].get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{level}: the run has no power check")
    total = figure(report, "power_mw")
    cells = figure(report, "sequential_power_mw") + figure(report, "combinational_power_mw")
    clock = figure(report, "clock_power_mw")
    macros = figure(report, "macro_power_mw")
    if abs(cells + clock + macros - total) > 0.01:
        fail(f"{level}: cells, clock and macros ({cells + clock + macros:.3f} mW) don't add up to {total:.3f} mW")

    # The SRAM models carry little power, so the run adds the stated power of each SRAM (power.macro_mw).
    srams, liberty_mw, partitions = sram_rows(run / "power" / "instances.tsv")
    if partitions and partition_mw is None:
        fail(f"{level}: holds {len(partitions)} partitions but no partition run was read")
    stated = limits.get("power", {}).get("macro_mw", {})
    stated_mw = sum(count * stated.get(master, 0.0) for master, count in srams.items())
    sram_mw = macros - len(partitions) * (partition_mw or 0.0)
    if abs(liberty_mw + stated_mw - sram_mw) > 0.01:
        fail(f"{level}: SRAM power {sram_mw:.3f} mW is not the models' {liberty_mw:.3f} mW plus the stated {stated_mw:.3f} mW")
    return report, {"total": total, "cells": cells, "clock": clock, "srams": sram_mw, "sram_count": sum(srams.values()),
                    "sram_liberty": liberty_mw, "partitions": partitions}


def drops(level, run, report):
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        fail(f"{level}: the run has no ir check")
    found = {}
    for item in check["items"]:
        match = DROP.match(item["text"])
        if not item["name"].startswith("drop/") or not match:
            fail(f"{level}: unread ir item {item}")
        rail = item["name"].split("/", 1)[1]
        percent, limit, millivolts, where, x, y = match.groups()
        found[rail] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts), "at": where,
                       "x": x, "y": y, "status": item["status"], "pins": {}}
    for rail, entry in found.items():
        log = (run / "ir" / f"{rail}.log").read_text()
        supply = next((float(m.group(1)) for m in map(SUPPLY.match, log.splitlines()) if m), None)
        if supply is None:
            fail(f"{level}: no supply voltage in ir/{rail}.log")
        entry["supply"] = supply
    return found


# Drop at each partition copy's supply pins, from the top's voltage map
def partition_drops(run, rails, partitions, nominal):
    for rail, entry in rails.items():
        with open(run / "ir" / f"{rail}.voltage.csv") as stream:
            reader = csv.DictReader(stream)
            for row in reader:
                if row["Instance"] in partitions:
                    entry["pins"][row["Instance"]] = abs(float(row["Voltage"]) - entry["supply"]) * 1e3
        missing = [name for name in partitions if name not in entry["pins"]]
        if missing:
            fail(f"no {rail} voltage for {', '.join(missing)} in ir/{rail}.voltage.csv")
        for name, millivolts in entry["pins"].items():
            entry["pins"][name] = (millivolts, 0.1 * millivolts / nominal)


def main():
    parser = argparse.ArgumentParser(description="Workload power and static IR drop of both levels, from the whole sign-off runs")
    parser.add_argument("--runs", required=True, help="folder holding the runs d2d_module and d2d_adapter")
    parser.add_argument("--module-def", required=True)
    parser.add_argument("--adapter-def", required=True)
    parser.add_argument("--module-limits", required=True)
    parser.add_argument("--adapter-limits", required=True)
    args = parser.parse_args()

    runs = pathlib.Path(args.runs)
    module_run, adapter_run = runs / PARTITION, runs / "d2d_adapter"
    for run in (module_run, adapter_run):
        if not (run / "report.json").is_file():
            fail(f"no report.json in {run}")
    module_limits = tomllib.loads(pathlib.Path(args.module_limits).read_text())
    adapter_limits = tomllib.loads(pathlib.Path(args.adapter_limits).read_text())

    module_report, module = split(PARTITION, module_run, module_limits, None)
    adapter_report, adapter = split("d2d_adapter", adapter_run, adapter_limits, module["total"])
    check_layout(module_report, args.module_def)
    check_layout(adapter_report, args.adapter_def)

    print(f"RUN d2d_module {module_run} verdict {module_report['verdict']}")
    print(f"RUN d2d_adapter {adapter_run} verdict {adapter_report['verdict']}")
    copies = len(adapter["partitions"])
    own = adapter["total"] - copies * module["total"]
    for label, data, total in ((PARTITION, module, module["total"]), ("d2d_adapter_own", adapter, own)):
        print(f"POWER {label} total {total:.2f} cells {data['cells']:.2f} clock {data['clock']:.2f} srams {data['srams']:.2f}"
              f" ({data['sram_count']} SRAMs, {data['sram_liberty']:.2f} mW of it from their models) mW")
    print(f"POWER partitions {copies} x {module['total']:.2f} = {copies * module['total']:.2f}"
          f" (cells {copies * module['cells']:.2f} clock {copies * module['clock']:.2f} srams {copies * module['srams']:.2f}) mW")
    print(f"POWER block total {adapter['total']:.2f} cells {adapter['cells'] + copies * module['cells']:.2f}"
          f" clock {adapter['clock'] + copies * module['clock']:.2f} srams {adapter['srams'] + copies * module['srams']:.2f} mW")

    nominal = None
    rails = {}
    for level, run, report in ((PARTITION, module_run, module_report), ("d2d_adapter", adapter_run, adapter_report)):
        rails[level] = drops(level, run, report)
        nominal = max(entry["supply"] for entry in rails[level].values())
        for rail, entry in rails[level].items():
            print(f"IR {level} {rail} {entry['percent']:.3f} % share {entry['limit']:g} % {entry['mv']:.1f} mV"
                  f" at {entry['at']} ({entry['x']}, {entry['y']}) {entry['status']}")
    partition_drops(adapter_run, rails["d2d_adapter"], adapter["partitions"], nominal)
    for rail, entry in rails["d2d_adapter"].items():
        inner = rails[PARTITION][rail]["percent"]
        for name in sorted(entry["pins"]):
            millivolts, percent = entry["pins"][name]
            print(f"IR pins {name} {rail} {millivolts:.1f} mV {percent:.2f} % with the partition's own {inner:.3f} %"
                  f" {percent + inner:.2f} % of 3")


if __name__ == "__main__":
    main()
