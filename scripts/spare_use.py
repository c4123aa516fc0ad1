#!/usr/bin/env python3
# ============================================================================
# spare_use.py: spares taken and left by an ECO, by unit
# ============================================================================

import argparse
import re
from collections import Counter, defaultdict

BUFFER_KINDS = ("buf", "buf_b", "and2", "or2")


def read_def(path):
    """Places of the cells, and the pins of each net."""
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise SystemExit(f"spare_use: {path} has no UNITS line")
    scale = float(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"spare_use: {path} has no COMPONENTS section")
    places = {}
    masters = {}
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name = found.group(1).replace("\\", "")
            places[name] = (int(found.group(3)) / scale, int(found.group(4)) / scale)
            masters[name] = found.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"spare_use: {path} has no NETS section")
    nets = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        body = found.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[found.group(1).replace("\\", "")] = pins
    if not places or not nets:
        raise SystemExit(f"spare_use: {path} holds no cells or no nets")
    return places, masters, nets


def unit_of(name):
    found = re.match(r"(g_\w+\[\d+\]\.)?(u_\w+)", name)
    return found.group(2) if found else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--taken", help="spares taken, one per line: instance and role; none before an ECO")
    parser.add_argument("--reach", type=float, default=30.0, help="reach of a buffer from a decoder, um")
    parser.add_argument("--decoders", default="u_register_block.aw_word_q u_register_block.ar_word_q",
                        help="registers whose readers count as decoders")
    arguments = parser.parse_args()

    places, masters, nets = read_def(arguments.def_path)
    taken = {}
    if arguments.taken:
        for line in open(arguments.taken):
            words = line.split()
            if words:
                taken[words[0]] = " ".join(words[1:])
        if not taken:
            raise SystemExit("spare_use: the list of spares taken is empty")
    missing = [name for name in taken if name not in places]
    if missing:
        raise SystemExit(f"spare_use: spares taken but not in the layout: {missing[:5]}")

    # Each spare counts for the unit of the nearest register that is not a spare
    registers = [(name, place) for name, place in places.items()
                 if masters[name].startswith(("SDF", "DFF")) and not name.startswith("spare_")]
    cell = 20.0
    grid = defaultdict(list)
    for name, (x, y) in registers:
        grid[(int(x // cell), int(y // cell))].append((name, x, y))

    def nearest_unit(point):
        x, y = point
        best = None
        for radius in range(0, 20):
            for dx in range(-radius, radius + 1):
                for dy in range(-radius, radius + 1):
                    if max(abs(dx), abs(dy)) != radius:
                        continue
                    for name, rx, ry in grid.get((int(x // cell) + dx, int(y // cell) + dy), []):
                        distance = abs(rx - x) + abs(ry - y)
                        if best is None or distance < best[0]:
                            best = (distance, name)
            if best is not None and best[0] <= radius * cell:
                break
        return unit_of(best[1]) if best else "none"

    spares = {name: re.match(r"spare_\d+_(\w+)$", name).group(1)
              for name in places if re.match(r"spare_\d+_\w+$", name)}
    kinds = {name: re.sub(r"_[ab]$", "", kind) if kind.startswith("inv") else kind for name, kind in spares.items()}
    units = {name: nearest_unit(places[name]) for name in spares}

    taken_by = Counter((units[name], kinds[name]) for name in taken)
    free = [name for name in spares if name not in taken and kinds[name] not in ("tie_low", "tie_high")]
    free_by = Counter((units[name], kinds[name]) for name in free)
    kind_order = sorted({kind for kind in kinds.values() if kind not in ("tie_low", "tie_high")})
    unit_order = sorted({unit for unit, _ in taken_by} | {unit for unit, _ in free_by})

    print(f"spare_use: {len(taken)} spares taken, {len(free)} free")
    print("taken by unit and kind")
    print("  " + "unit".ljust(24) + "".join(kind.rjust(7) for kind in kind_order) + "    all")
    for unit in unit_order:
        row = [taken_by[(unit, kind)] for kind in kind_order]
        if sum(row):
            print("  " + unit.ljust(24) + "".join(str(count).rjust(7) for count in row) + str(sum(row)).rjust(7))
    print("free by unit and kind")
    print("  " + "unit".ljust(24) + "".join(kind.rjust(7) for kind in kind_order) + "    all")
    for unit in unit_order:
        row = [free_by[(unit, kind)] for kind in kind_order]
        if sum(row):
            print("  " + unit.ljust(24) + "".join(str(count).rjust(7) for count in row) + str(sum(row)).rjust(7))
    totals = Counter(kinds[name] for name in free)
    print("  " + "all".ljust(24) + "".join(str(totals[kind]).rjust(7) for kind in kind_order) + str(len(free)).rjust(7))

    # Decoders: cells that read the named registers' outputs
    prefixes = arguments.decoders.split()
    decoders = set()
    for net, pins in nets.items():
        drivers = [cell for cell, pin in pins if pin in ("QN", "Q") and any(cell.startswith(p) for p in prefixes)]
        if not drivers:
            continue
        for cell, pin in pins:
            if cell in drivers or cell == "PIN" or cell not in places or cell.startswith("spare_"):
                continue
            if not masters[cell].startswith(("SDF", "DFF", "BUF", "HB")):
                decoders.add(cell)
    if not decoders:
        raise SystemExit("spare_use: no decoder found")
    free_buffers = [name for name in free if spares[name] in BUFFER_KINDS]
    print(f"decoders: {len(decoders)} cells read {', '.join(prefixes)}; nearest free buffer (BUFx2, BUFx4, AND2x2, OR2x2)")
    within = 0
    gaps = []
    for decoder in sorted(decoders):
        x, y = places[decoder]
        gap, name = min((abs(places[b][0] - x) + abs(places[b][1] - y), b) for b in free_buffers)
        gaps.append(gap)
        within += gap <= arguments.reach
        print(f"  {decoder} at {x:.1f}, {y:.1f}: {name} at {gap:.1f} um")
    print(f"decoders: {within} of {len(decoders)} have a free buffer within {arguments.reach:.0f} um, "
          f"nearest {min(gaps):.1f} um, farthest {max(gaps):.1f} um")


if __name__ == "__main__":
    main()
