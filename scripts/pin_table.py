#!/usr/bin/env python3
# ============================================================================
# pin_table.py: pin order table of the abstract, for the integration notes
# ============================================================================
"""Prints the abstract's signal pins as runs along the edge, anticlockwise
from the southwest corner, one row per run of consecutive bits."""

import re
import sys


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin_table: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+)", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not layer or not rect:
            sys.exit(f"pin_table: pin {name} has no layer or no shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        pins.append((name, layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2))
    if not pins:
        sys.exit(f"pin_table: {path} has no signal pins")
    return width, height, pins


def edge_of(x, y, width, height):
    if y < 1.0:
        return "south"
    if x > width - 1.0:
        return "east"
    if y > height - 1.0:
        return "north"
    if x < 1.0:
        return "west"
    sys.exit(f"pin_table: a pin at ({x:.3f}, {y:.3f}) is on no edge")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py ABSTRACT.lef")
    width, height, pins = read_pins(sys.argv[1])

    # Runs of one bus with consecutive bits on one edge and layer
    runs = []
    for name, layer, x, y in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        edge = edge_of(x, y, width, height)
        last = runs[-1] if runs else None
        if (last and bit is not None and last["bus"] == bus and last["edge"] == edge
                and last["layer"] == layer and abs(bit - last["bits"][-1]) == 1):
            last["bits"].append(bit)
            last["end"] = (x, y)
        else:
            runs.append({"bus": bus, "bits": [bit], "edge": edge, "layer": layer,
                         "start": (x, y), "end": (x, y)})

    rows = []
    for run in runs:
        bits = run["bits"]
        first = f"{run['start'][0]:.3f}, {run['start'][1]:.3f}"
        last = f"{run['end'][0]:.3f}, {run['end'][1]:.3f}"
        if bits[0] is None:
            rows.append((run["bus"], run["edge"], run["layer"], first, ""))
        elif len(bits) == 1:
            rows.append((f"{run['bus']}[{bits[0]}]", run["edge"], run["layer"], first, ""))
        else:
            label = f"{run['bus']}[{max(bits)}:{min(bits)}]"
            rows.append((label, run["edge"], run["layer"], f"bit {bits[0]} at {first}", f"bit {bits[-1]} at {last}"))

    header = ("Pins", "Edge", "Layer", "First pin (um)", "Last pin (um)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    print(f"\n{len(pins)} signal pins in {len(rows)} runs", file=sys.stderr)


if __name__ == "__main__":
    main()
