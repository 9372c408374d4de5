#!/usr/bin/env python3
"""Counts the scan cells and inversions of every top chain in the routed layout."""

import argparse
import re
import sys

SCAN_CELL = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
SPARE = re.compile(r"spare_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class TraceError(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Connectivity of one DEF: masters, port directions, and each net's pins."""

    def __init__(self, path, directions):
        self.path = path
        self.masters = {}
        self.port_directions = {}
        self.pin_nets = {}
        self.drivers = {}
        self.read(path)
        self.find_drivers(directions)

    def read(self, path):
        section = None
        net = None
        header = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if net is not None:
                    self.add_net(net, header)
                section = net = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                self.masters[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                if "DIRECTION" in words:
                    self.port_directions[words[1]] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    header = " ".join(words[2:])
                elif net is not None:
                    header += " " + " ".join(words)
                else:
                    continue
                if "+" in header or ";" in header:
                    self.add_net(net, re.split(r"[+;]", header)[0])
                    net = None
        if not self.masters or not self.pin_nets:
            raise TraceError(f"{path}: no components or nets read")

    def add_net(self, net, header):
        for instance, pin in CONNECTION.findall(header):
            self.pin_nets[(instance, pin)] = net
            self.drivers.setdefault(net, [])
            self.drivers[net].append((instance, pin))

    def find_drivers(self, directions):
        driven = {}
        for net, pins in self.drivers.items():
            sources = []
            for instance, pin in pins:
                if instance == "PIN":
                    if self.port_directions.get(pin) == "INPUT":
                        sources.append((instance, pin))
                    continue
                master = self.masters.get(instance)
                if master is None:
                    raise TraceError(f"{self.path}: net {net} names an unknown instance {instance}")
                if master not in directions:
                    raise TraceError(f"{self.path}: no LEF for {master}")
                direction = directions[master].get(pin)
                if direction is None:
                    raise TraceError(f"{self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    sources.append((instance, pin))
            if len(sources) > 1:
                raise TraceError(f"{self.path}: net {net} has {len(sources)} drivers")
            if sources:
                driven[net] = sources[0]
        self.drivers = driven

    def net_of(self, instance, pin):
        net = self.pin_nets.get((instance, pin))
        if net is None:
            raise TraceError(f"{self.path}: {unescape(instance)}/{pin} is not connected")
        return net

    def port_net(self, port):
        return self.net_of("PIN", port)


def scan_cells(layout):
    """Scan cells of one layout, and apart from them the spare flip-flops,
    which stay off the chains."""
    cells = spares = 0
    for instance, master in layout.masters.items():
        if SCAN_CELL.match(master):
            if SPARE.match(unescape(instance)):
                spares += 1
            else:
                cells += 1
    return cells, spares


def trace(layout, net, blocks, limit=100000):
    """Walks back from a net to the input port that feeds it, through scan
    cells, buffers, inverters and hardened blocks. Returns the port and the
    scan cells, inversions and blocks on the way, in chain order."""
    cells = 0
    inversions = 0
    path = []
    for _ in range(limit):
        source = layout.drivers.get(net)
        if source is None:
            raise TraceError(f"{layout.path}: net {net} has no driver")
        instance, pin = source
        if instance == "PIN":
            path.reverse()
            return pin, cells, inversions, path
        master = layout.masters[instance]
        if SCAN_CELL.match(master):
            if pin != "QN":
                raise TraceError(f"{layout.path}: chain leaves {unescape(instance)} by {pin}")
            cells += 1
            inversions += 1
            net = layout.net_of(instance, "SI")
        elif BUFFER.match(master):
            net = layout.net_of(instance, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = layout.net_of(instance, "A")
        elif master in blocks:
            inner = blocks[master]
            start, inner_cells, inner_inversions, _ = trace(inner, inner.port_net(pin), {})
            cells += inner_cells
            inversions += inner_inversions
            path.append((instance, start, pin, inner_cells))
            net = layout.net_of(instance, start)
        else:
            raise TraceError(f"{layout.path}: chain passes through {master} {unescape(instance)}/{pin}")
    raise TraceError(f"{layout.path}: no input port within {limit} stages of net {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--svh", required=True)
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        blocks = {master: Layout(path, directions) for master, path in args.block}
        top = Layout(args.top_def, directions)

        lengths = []
        inversions = []
        for chain in range(args.chains):
            end = f"{args.scan_out}[{chain}]"
            start, cells, inverted, path = trace(top, top.port_net(end), blocks)
            if start != f"{args.scan_in}[{chain}]":
                raise TraceError(f"{end} is fed from {start}")
            lengths.append(cells)
            inversions.append(inverted)
            inside = sum(step[3] for step in path)
            blocks_passed = ", ".join(f"{name} {entry} to {exit} ({count})" for name, entry, exit, count in path)
            print(f"chain {chain}: {cells} scan cells and {inverted} inversions from {start}, "
                  f"{cells - inside} in the top, then {blocks_passed}")
    except (TraceError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    total, spares = scan_cells(top)
    for master, block in blocks.items():
        copies = sum(1 for name in top.masters.values() if name == master)
        per_block, block_spares = scan_cells(block)
        total += per_block * copies
        spares += block_spares * copies
    print(f"chains hold {sum(lengths)} of the layout's {total} scan cells, "
          f"besides {spares} spare flip-flops off the chains")
    if sum(lengths) != total:
        print(f"FAIL {total - sum(lengths)} scan cells are on no chain")
        return 1

    with open(args.svh, "w") as out:
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                  + ", ".join(str(count % 2) for count in inversions) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
