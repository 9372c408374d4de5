#!/usr/bin/env python3
"""Trial top for the hand-off views: one instance of a block, every port wired out."""

import argparse
import re
import sys


# The ports come from the block's module in the netlist, never from the views
# under test, so that a pin missing from the LEF or the Liberty shows at link.
def module_ports(path, name):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"handoff_wrapper: {path}: no module {name}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"handoff_wrapper: {path}: module {name} has no endmodule")
    header_end = text.find(";", start.end())
    order = re.findall(r"\\?[\w\[\]$]+", text[start.end():header_end])
    declared = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text[header_end:end], re.M):
        for port in names.split(","):
            declared[port.strip()] = (direction, width.replace(" ", ""))
    missing = [port for port in order if port not in declared]
    if missing or not order:
        sys.exit(f"handoff_wrapper: {path}: ports of {name} without a declaration: {' '.join(missing[:5]) or 'none listed'}")
    return [(port, *declared[port]) for port in order]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("block")
    parser.add_argument("--top", default="rack_trial")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.block)
    lines = [f"// Trial top around {args.block}, from {args.netlist}",
             f"module {args.top} ({', '.join(port for port, _, _ in ports)});"]
    for port, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port, _, _ in ports)
    lines += [f"  {args.block} u_block (\n    {connections}\n  );", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"handoff_wrapper: {args.out}, {len(ports)} ports of {args.block}")


if __name__ == "__main__":
    main()
