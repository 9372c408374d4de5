#!/usr/bin/env python3
"""Where the placed cells go, from the routed netlists of the slice and the top.

Usage: cell_budget.py SLICE_NETLIST TOP_NETLIST [--copies 8]

Prints a reStructuredText table of cells by class at each level and in all.
Every standard-cell instance falls in exactly one class, and a netlist with no
cells, or an instance line that can't be parsed, is an error.
"""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_([RLS]{1,2}|SL)\s+(\\\S+|\S+)\s*\(")
MACRO = re.compile(r"^\s*(rack_slice|rack_pll|fakeregfile_\w+)\s+(\\\S+|\S+)\s*\(")

# classes by instance name, checked in order; the master decides the rest
NAME_CLASSES = [
    ("spare cells", re.compile(r"^spare")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_|cts_)")),
    ("hold buffers", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d*")),
    ("timing repair", re.compile(r"^(rebuffer|split|remap|clone|gate_clone)")),
    ("slew and load repair", re.compile(r"^(max_cap|max_length|load_slew|wire)\d*")),
]
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name):
    path = name.lstrip("\\").split(".")
    unit = path[0] if len(path) > 1 else "(top level)"
    return re.sub(r"\[\d+\]", "[*]", unit)


def classify(path):
    classes = Counter()
    flops = Counter()
    macros = Counter()
    lines = 0
    with open(path) as netlist:
        for line in netlist:
            macro = MACRO.match(line)
            if macro:
                macros[macro.group(1)] += 1
                continue
            cell = CELL.match(line)
            if not cell:
                if "_ASAP7_75t_" in line and not line.lstrip().startswith("//"):
                    sys.exit(f"{path}: unparsed instance line: {line.strip()}")
                continue
            lines += 1
            master, name = cell.group(1), cell.group(3).lstrip("\\")
            if PHYSICAL.match(master):
                classes["physical (taps, fill)"] += 1
                continue
            for label, pattern in NAME_CLASSES:
                if pattern.match(name):
                    classes[label] += 1
                    break
            else:
                if FLOP.match(master):
                    classes["flip-flops"] += 1
                    flops[unit_of(name)] += 1
                elif GATE.match(master):
                    classes["clock gates"] += 1
                elif TIE.match(master):
                    classes["tie cells"] += 1
                else:
                    classes["logic"] += 1
    if lines == 0:
        sys.exit(f"{path}: no standard cells found")
    return classes, flops, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()

    slice_classes, slice_flops, _ = classify(args.slice_netlist)
    top_classes, top_flops, top_macros = classify(args.top_netlist)
    if top_macros.get("rack_slice", 0) != args.copies:
        sys.exit(f"{args.top_netlist}: {top_macros.get('rack_slice', 0)} slice copies, expected {args.copies}")

    order = ["flip-flops", "clock gates", "clock tree", "logic", "timing repair", "slew and load repair",
             "hold buffers", "port buffers", "tie cells", "spare cells"]
    extra = sorted(set(slice_classes) | set(top_classes) - set(order) - {"physical (taps, fill)"})
    order += [label for label in extra if label not in order and label != "physical (taps, fill)"]

    rows = []
    for label in order:
        one = slice_classes.get(label, 0)
        top = top_classes.get(label, 0)
        rows.append((label, one, top, one * args.copies + top))
    total = tuple(sum(row[i] for row in rows) for i in (1, 2, 3))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - Class\n     - One slice\n     - Top\n     - All ({args.copies} slices and the top)")
    for label, one, top, every in rows:
        print(f"   * - {label}\n     - {one:,}\n     - {top:,}\n     - {every:,}")
    print(f"   * - total\n     - {total[0]:,}\n     - {total[1]:,}\n     - {total[2]:,}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Flip-flops by unit\n     - Level\n     - Count")
    for level, flops in (("slice", slice_flops), ("top", top_flops)):
        for unit, count in sorted(flops.items(), key=lambda item: -item[1]):
            print(f"   * - {unit}\n     - {level}\n     - {count:,}")


if __name__ == "__main__":
    main()
