#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: layer_use.py DEF MACRO_LEF LAYER PITCH_UM")
def_path, lef_path, layer, pitch = sys.argv[1:]
pitch = float(pitch)

# MEMORY OUTLINES
sizes = {}
macro = None
for line in open(lef_path):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit(f"layer_use: no macro size in {lef_path}")

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
boxes = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
if not boxes:
    sys.exit("layer_use: no memory placed in the DEF")

# SIGNAL WIRES
nets = text[text.index("\nNETS "):text.index("END NETS")]
over_memory = 0.0
over_cells = 0.0
segments = 0
pattern = re.compile(r"(?:ROUTED|NEW) " + re.escape(layer) + r" \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
for x1, y1, x2, y2 in pattern.findall(nets):
    x1, y1 = float(x1), float(y1)
    x2 = x1 if x2 == "*" else float(x2)
    y2 = y1 if y2 == "*" else float(y2)
    length = (abs(x2 - x1) + abs(y2 - y1)) / units
    mx, my = (x1 + x2) / 2 / units, (y1 + y2) / 2 / units
    segments += 1
    if any(b[0] <= mx <= b[2] and b[1] <= my <= b[3] for b in boxes):
        over_memory += length
    else:
        over_cells += length
if segments == 0:
    sys.exit(f"layer_use: no {layer} wire in the DEF")

# TRACKS
die_area = (die[2] - die[0]) * (die[3] - die[1])
memory_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
cell_area = die_area - memory_area
tracks_cells = cell_area / pitch
tracks_memory = memory_area / pitch
print(f"{layer}: {segments} segments, {over_cells:.0f} um over the standard cells "
      f"({100 * over_cells / tracks_cells:.1f} % of {tracks_cells:.0f} um of tracks), "
      f"{over_memory:.0f} um over {len(boxes)} memories ({100 * over_memory / tracks_memory:.1f} % of "
      f"{tracks_memory:.0f} um)")
