#!/usr/bin/env python3
# ============================================================================
# handoff_cell.py: hand-off layout, netlist and parasitics under a cell name
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True)
parser.add_argument("--gds", nargs=2, metavar=("IN", "OUT"), required=True)
parser.add_argument("--verilog", nargs=2, metavar=("IN", "OUT"), required=True)
parser.add_argument("--spef", nargs=2, metavar=("IN", "OUT"), required=True)
arguments = parser.parse_args()
old = "websterite_sch"

# Layout
layout = db.Layout()
layout.read(arguments.gds[0])
tops = [cell for cell in layout.top_cells() if cell.name == old]
if len(tops) != 1:
    sys.exit(f"handoff_cell: {arguments.gds[0]} has no top cell {old}")
if layout.has_cell(arguments.cell):
    sys.exit(f"handoff_cell: {arguments.gds[0]} holds a cell {arguments.cell} already")
tops[0].name = arguments.cell
layout.write(arguments.gds[1])

# Netlist and parasitics
def rename(source, target, pattern, replacement):
    with open(source) as file:
        text = file.read()
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit(f"handoff_cell: {source} names the block {count} times, not once")
    with open(target, "w") as file:
        file.write(text)

rename(*arguments.verilog, rf"^module {old}\b", f"module {arguments.cell}")
rename(*arguments.spef, rf'^\*DESIGN "{old}"', f'*DESIGN "{arguments.cell}"')
print(f"handoff_cell: {old} renamed {arguments.cell} in the layout, netlist and parasitics")
