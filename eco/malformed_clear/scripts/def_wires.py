#!/usr/bin/env python3
"""Compares the routing of two DEF files: the nets whose wires differ, and the layers of what was added and removed."""
import argparse
import collections
import re
import sys


def read_routes(path):
    """Net name -> (pins, set of (layer, shape)) from the NETS section."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"def_wires: {path}: no NETS section")
    nets = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head, _, routing = entry.partition("+ ROUTED")
        name = head.split()[1]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        shapes = set()
        for path_text in re.split(r"\bNEW\b", routing):
            path_text = path_text.split("+")[0].strip()
            if not path_text:
                continue
            tokens = path_text.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            points = []
            index = 1
            previous = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    x = values[0] if values[0] != "*" else previous[0]
                    y = values[1] if values[1] != "*" else previous[1]
                    previous = (x, y)
                    points.append(previous)
                elif token not in ("MASK", "RECT") and not token.isdigit() and token != ")" and previous:
                    shapes.add((via_layer(token), f"via {token} {previous}"))
                elif token == "RECT":
                    shapes.add((layer, f"rect {' '.join(tokens[index:index + 9])} at {previous}"))
                    index += 8
                index += 1
            for first, second in zip(points, points[1:]):
                shapes.add((layer, f"wire {min(first, second)} {max(first, second)}"))
            if len(points) == 1 and not any(shape[1].endswith(str(points[0])) for shape in shapes):
                shapes.add((layer, f"point {points[0]}"))
        nets[name] = (pins, shapes)
    return nets


def via_layer(name):
    match = re.match(r"VIA(\d)(\d)", name, re.I)
    return f"V{match.group(1)}" if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_routes(args.before)
    after = read_routes(args.after)
    layers = collections.Counter()
    changed = []
    for name in sorted(before.keys() | after.keys()):
        old_pins, old_shapes = before.get(name, ((), set()))
        new_pins, new_shapes = after.get(name, ((), set()))
        removed = old_shapes - new_shapes
        added = new_shapes - old_shapes
        if removed or added or old_pins != new_pins:
            kind = "new" if name not in before else "gone" if name not in after else "changed"
            per_layer = collections.Counter()
            for layer, _ in removed:
                per_layer[layer + "-"] += 1
                layers[layer] += 1
            for layer, _ in added:
                per_layer[layer + "+"] += 1
                layers[layer] += 1
            pins = "pins changed" if old_pins != new_pins else "same pins"
            changed.append(f"net {name} {kind}, {pins}: " + " ".join(f"{key} {value}" for key, value in sorted(per_layer.items())))
    print(f"nets_compared {len(before.keys() | after.keys())}")
    print(f"nets_changed {len(changed)}")
    print("layers_changed " + " ".join(sorted(layers)))
    for line in changed:
        print(line)


if __name__ == "__main__":
    main()
