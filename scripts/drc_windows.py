# ============================================================================
# drc_windows.py: distinct DRC windows over several sign-off draws
# ============================================================================
# $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT...

import collections
import glob
import sys

import klayout.db as db

if len(sys.argv) < 2:
    sys.exit("drc_windows.py: no sign-off folder given")

# A window's clip is the box that most of its layers share; the die
# boundary layer keeps the whole outline
windows = set()
for folder in sys.argv[1:]:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows.py: {folder} holds no DRC windows")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = collections.Counter()
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty():
                boxes[(round(box.left, 1), round(box.bottom, 1), round(box.right, 1), round(box.top, 1))] += 1
        if not boxes:
            sys.exit(f"drc_windows.py: {path} is empty")
        windows.add(boxes.most_common(1)[0][0])
    print(f"drc_windows: {folder}: {len(files)} windows, {len(windows)} distinct so far")

print(f"drc_windows: {len(windows)} distinct windows")
