#!/usr/bin/env python3
"""Write a copy of a sequential Liberty file whose clock gates pass both clock edges in test mode.

Each ICG cell of the kit has a falling CLK to GCLK arc conditioned on "(ENA) + (!ENA * SE)" beside an
unconditional arc that carries both edges. OpenSTA drops the unconditional arc whenever a condition on
the same pins evaluates to 1, so with the test enable held at 1 (shift mode) only the falling edge
reaches the gated registers. The condition is removed from that arc, which leaves the gate's delays as
they are and keeps the rising edge.
"""

import gzip
import re
import sys

CONDITION = '"(ENA) + (!ENA * SE)"'


def opener(path, mode):
    return gzip.open(path, mode) if path.endswith(".gz") else open(path, mode)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_gate_arcs.py KIT_LIBERTY OUTPUT")
    source, target = sys.argv[1:]
    with opener(source, "rt") as stream:
        lines = stream.read().split("\n")

    cells = {}
    cell = None
    pin = None
    group = None
    edited = []
    for number, line in enumerate(lines):
        found = re.match(r"\s*cell \((\S+)\)", line)
        if found:
            cell = found.group(1)
            pin = None
            if cell.startswith("ICG"):
                cells[cell] = 0
            continue
        found = re.match(r"\s*pin \((\S+)\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell not in cells or pin != "GCLK":
            continue
        if re.match(r"\s*timing \(\) \{", line):
            group = {"start": number, "related": None, "type": None, "when": None, "sdf": None}
            continue
        if group is None:
            continue
        for key, pattern in (("related", r'\s*related_pin : "(\S+)";'), ("type", r"\s*timing_type : (\S+);"),
                             ("when", r"\s*when : (.*);"), ("sdf", r"\s*sdf_cond : .*;")):
            found = re.match(pattern, line)
            if found:
                group[key] = number if key == "sdf" else (found.group(1), number)
        if re.match(r"\s*cell_fall \(", line):
            if (group["related"] and group["related"][0] == "CLK" and group["type"]
                    and group["type"][0] == "combinational_fall" and group["when"]
                    and group["when"][0] == CONDITION):
                edited.append(group["when"][1])
                if group["sdf"] is not None:
                    edited.append(group["sdf"])
                cells[cell] += 1
            group = None

    if not cells:
        sys.exit(f"liberty_gate_arcs: no ICG cell in {source}")
    wrong = {name: count for name, count in cells.items() if count != 1}
    if wrong:
        sys.exit(f"liberty_gate_arcs: expected one conditional CLK to GCLK fall arc in each ICG cell of {source}, "
                 f"found {wrong}")

    for number in edited:
        lines[number] = ""
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"liberty_gate_arcs: {len(cells)} ICG cells, {len(edited)} lines removed, {target}")


if __name__ == "__main__":
    main()
