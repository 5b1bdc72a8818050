#!/usr/bin/env python3
"""Run-time copies of the ASAP7 cell models for netlist simulation."""

import argparse
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b", re.M)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((Q|QN), ", re.M)


def delay_outputs(text, delay):
    # The kit ships the RVT models only, and with the specify blocks off every
    # cell is a zero-delay gate. Behind a clock tree of zero-delay buffers a
    # flop can then sample its neighbour's new value on the same edge. Giving the
    # flops and latches a clock-to-output delay, and nothing else, keeps every
    # clock edge ahead of the data it launches.
    pieces = re.split(r"(?=^module\s)", text, flags=re.M)
    changed = 0
    for index, piece in enumerate(pieces):
        match = MODULE.match(piece)
        if not match or not SEQUENTIAL.match(match.group(1)):
            continue
        piece, count = OUTPUT_BUFFER.subn(rf"\1buf #({delay}) (\2, ", piece)
        if count != 1:
            sys.exit(f"ERROR no single output buffer in {match.group(1)}")
        pieces[index] = piece
        changed += 1
    return "".join(pieces), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="0.01", help="clock to output, ns")
    args = parser.parse_args()

    models = pathlib.Path(args.models)
    sources = sorted(models.glob("asap7sc7p5t_*_RVT_*.v")) + [models / "empty.v"]
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", path.name).group(1) for path in sources[:-1]}
    if groups != {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"}:
        sys.exit(f"ERROR unexpected model files in {models}: {sorted(groups)}")

    text = "".join(path.read_text() for path in sources)
    text, sequential = delay_outputs(text, args.delay)
    if sequential == 0:
        sys.exit("ERROR no sequential cell found")

    # RVT as shipped, LVT and SLVT by name
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for flavour in ("R", "L", "SL"):
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        (out / f"asap7_{flavour}.v").write_text(renamed)
    cells = len(MODULE.findall(text))
    print(f"CELLS {cells} models a flavour, {sequential} with a clock-to-output delay of {args.delay} ns")


if __name__ == "__main__":
    main()
