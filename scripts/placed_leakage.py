#!/usr/bin/env python3
"""Leakage power of the placed cells of a DEF, summed by threshold voltage, from the cells' Liberty."""
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_leakage(paths):
    """Each cell's leakage: cell_leakage_power where given, else the mean of its state-dependent values."""
    leakage = {}
    for path in paths:
        unit = None
        cell = None
        states = {}
        with open_text(path) as lib:
            for line in lib:
                match = re.match(r'\s*leakage_power_unit\s*:\s*"?1(\w+)"?', line)
                if match:
                    unit = {"nW": 1e-9, "pW": 1e-12, "uW": 1e-6, "mW": 1e-3}[match.group(1)]
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    states[cell] = []
                match = re.match(r'\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)', line)
                if match and cell:
                    leakage[cell] = float(match.group(1)) * unit
                match = re.match(r'\s*value\s*:\s*"?([-0-9.eE+]+)', line)
                if match and cell:
                    states[cell].append(float(match.group(1)))
        if unit is None:
            sys.exit(f"placed leakage: no leakage_power_unit in {path}")
        for name, values in states.items():
            if name not in leakage and values:
                leakage[name] = sum(values) / len(values) * unit
    return leakage


def main():
    def_path, libs = sys.argv[1], sys.argv[2:]
    leakage = read_leakage(libs)
    totals = {"LVT": [0, 0.0], "SLVT": [0, 0.0], "memory": [0, 0.0]}
    missing = set()
    inside = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line) if inside else None
            if not match:
                continue
            master = match.group(1)
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            if master not in leakage:
                missing.add(master)
                continue
            kind = "memory" if master.startswith("fake") else "SLVT" if master.endswith("_SL") else "LVT"
            totals[kind][0] += 1
            totals[kind][1] += leakage[master]
    if missing:
        sys.exit(f"placed leakage: no Liberty for {len(missing)} cell types, such as {sorted(missing)[0]}")
    cells = totals["LVT"][0] + totals["SLVT"][0]
    for kind, (count, total) in totals.items():
        print(f"placed leakage: {kind:6s} {count:6d} cells {total * 1e3:8.4f} mW")
    all_mw = sum(total for _, total in totals.values()) * 1e3
    print(f"placed leakage: total {all_mw:.4f} mW, SLVT {100.0 * totals['SLVT'][0] / cells:.2f} % of {cells} cells")


if __name__ == "__main__":
    main()
