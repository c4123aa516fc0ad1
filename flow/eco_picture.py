#!/usr/bin/env python3
# ============================================================================
# eco_picture.py: picture of an ECO's added and removed cells
# ============================================================================
"""Usage: eco_picture.py --start START.def --final FINAL.def --out OUT.svg
                         [--taken LIST] MACRO.lef...

Draws the die, the macros, every added cell (red) and every removed cell
(blue) of the final DEF against the start DEF. With --taken, the spare cells
named in the first column of LIST are drawn in red as well, and the other
spare cells in pale green. ImageMagick turns the SVG into a PNG.
"""

import argparse
import re

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    die = None
    units = 1000
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
            found = re.match(r"\s+- (\S+) (\S+) \+.*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and not FILL.match(found.group(2)):
                cells[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
    return cells, die, units


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken")
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()

    start, _, _ = components(arguments.start)
    final, die, units = components(arguments.final)
    sizes = macro_sizes(arguments.lef)
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]

    scale = 5.0
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    def box(x, y, w, h, style):
        top = height - y - h
        return (f'<rect x="{x * scale:.1f}" y="{top * scale:.1f}" width="{w * scale:.1f}" '
                f'height="{h * scale:.1f}" {style}/>')

    shapes = [box(0, 0, width, height, 'fill="#f4f4f4" stroke="black" stroke-width="2"')]
    for master, x, y in final.values():
        if master in sizes:
            shapes.append(box(x / units, y / units, *sizes[master], 'fill="#b0b0b0" stroke="#606060"'))
    for name in removed:
        _, x, y = start[name]
        shapes.append(box(x / units - 0.6, y / units - 0.6, 1.8, 1.8, 'fill="#1f4fd0"'))
    taken = []
    if arguments.taken:
        taken = [line.split()[0] for line in open(arguments.taken) if line.strip()]
        missing = [name for name in taken if name not in final]
        if missing:
            raise SystemExit(f"eco_picture: {len(missing)} cells of {arguments.taken} are not placed, first {missing[0]}")
        for name, (_, x, y) in final.items():
            if name.startswith("spare_") and name not in taken:
                shapes.append(box(x / units - 0.4, y / units - 0.4, 1.2, 1.2, 'fill="#9fd89f"'))
    for name in added + taken:
        _, x, y = final[name]
        shapes.append(box(x / units - 0.6, y / units - 0.6, 1.8, 1.8, 'fill="#d01f1f"'))

    with open(arguments.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" '
                     f'height="{height * scale:.0f}">\n')
        handle.write("\n".join(shapes) + "\n</svg>\n")
    print(f"eco_picture: {len(added)} cells added (red), {len(removed)} removed (blue), {len(taken)} spares taken (red)")


if __name__ == "__main__":
    main()
