#!/usr/bin/env python3
"""Copies a netlist with one scan flip-flop taken off its chain: the next
scan cell's SI is moved to the SI net of the one before it."""

import re
import sys

INSTANCE = re.compile(r"^ (SDFH\w+) +(\\\S+ |\S+) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main(source, target):
    text = open(source).read()
    cells = []
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        cells.append((match, pins))
    by_output = {pins["QN"]: (match, pins) for match, pins in cells if "QN" in pins}

    # the first scan cell, in file order, fed straight from another one
    for match, pins in cells:
        previous = by_output.get(pins.get("SI"))
        if previous is None:
            continue
        skipped, skipped_pins = previous
        old = f".SI({pins['SI']})"
        body = match.group(0)
        if body.count(old) != 1:
            continue
        text = text[:match.start()] + body.replace(old, f".SI({skipped_pins['SI']})") + text[match.end():]
        open(target, "w").write(text)
        print(f"{skipped.group(2).strip()} taken off its chain: "
              f"{match.group(2).strip()} now shifts from {skipped_pins['SI']}")
        return 0
    print(f"no scan cell in {source} is fed straight from another")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
