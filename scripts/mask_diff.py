# MASKS OF A METAL CHANGE
# $PYTHON_EXE scripts/mask_diff.py START.gds FINAL.gds LAYER_PROPERTIES.lyp "V1 M2 V2 M3" REPORT [PROCESSES]
# Compares two streams of the same block layer by layer, every layer and datatype, flattened: the
# shapes of the XOR of the two. A layer outside the named masks that differs fails the check; each
# named mask that differs is listed as changed. Layers are compared in parallel processes.
import sys
import re
import multiprocessing
import klayout.db as db

start_path, final_path, lyp_path, allowed_names, report_path = sys.argv[1:6]
processes = int(sys.argv[6]) if len(sys.argv) > 6 else 4
allowed = set(allowed_names.split())

# Layer names from the kit's layer properties: "19 / 0 M1 drawing" gives 19/0 = M1 drawing.
names = {}
with open(lyp_path) as lyp:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", lyp.read()):
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"mask diff: no top cell in {path}")
    return layout, top


def xor_count(key):
    layer, datatype = key
    regions = []
    for layout, top in STREAMS:
        index = layout.find_layer(layer, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    dbu = STREAMS[0][0].dbu
    return key, difference.count(), difference.area() * dbu * dbu


def open_streams():
    global STREAMS
    STREAMS = [load(start_path), load(final_path)]


open_streams()
(start, start_top), (final, final_top) = STREAMS
if start.dbu != final.dbu or start_top.name != final_top.name:
    sys.exit("mask diff: the two streams differ in unit or top cell")

layers = set()
for layout in (start, final):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

with multiprocessing.get_context("fork").Pool(processes) as pool:
    results = sorted(pool.map(xor_count, sorted(layers)))

lines = []
failures = 0
changed = []
for (layer, datatype), count, area in results:
    name, kind = names.get((layer, datatype), (f"{layer}/{datatype}", "unnamed"))
    label = f"{name} {kind} ({layer}/{datatype})"
    if count == 0:
        lines.append(f"PASS {label}: unchanged")
        continue
    if kind == "drawing" and name in allowed:
        changed.append(name)
        lines.append(f"CHANGED {label}: {count} shapes, {area:.3f} um2 differ")
    else:
        failures += 1
        lines.append(f"FAIL {label}: {count} shapes, {area:.3f} um2 differ, outside the plan's masks")

for name in sorted(allowed - set(changed)):
    lines.append(f"NOTE {name}: named by the plan, unchanged")
summary = (f"mask diff: {len(layers)} layers compared, masks changed: {', '.join(changed) or 'none'}; "
           f"{failures} layers outside the plan differ")
lines.append(summary)
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
for line in lines:
    if not line.startswith("PASS"):
        print(line)
sys.exit(1 if failures else 0)
