#!/usr/bin/env python3
"""Copies a netlist with the AXI reset cut from the flip-flop behind one
output port: the inputs of its D gate that come from the AXI reset are tied
to 1, the inactive level of the synchronized active-low reset."""

import re
import sys

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
RESET_SOURCE = "u_axil_reset"


def read(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return instances, drivers


# back through buffers and inverters to the first other cell
def source_of(net, instances, drivers):
    while net in drivers:
        name = drivers[net]
        cell, pins, _ = instances[name]
        if not re.match(r"(BUF|INV|HB)", cell):
            return name, cell
        net = pins["A"]
    return None, None


def main(source, target, port):
    text = open(source).read()
    instances, drivers = read(text)

    flop, cell = source_of(port, instances, drivers)

    # A handshake output leaves through its port-enable gate: take the gate's
    # input that comes from a scan flip-flop.
    if flop is not None and not cell.startswith("SDFH"):
        for pin, net in instances[flop][1].items():
            if pin in OUTPUTS:
                continue
            name, input_cell = source_of(net, instances, drivers)
            if input_cell and input_cell.startswith("SDFH"):
                flop, cell = name, input_cell
                break

    if flop is None or not cell.startswith("SDFH"):
        print(f"{port} is not driven from a scan flip-flop")
        return 1
    gate, _ = source_of(instances[flop][1]["D"], instances, drivers)
    if gate is None:
        print(f"{flop} has no D gate")
        return 1
    gate_cell, gate_pins, match = instances[gate]

    tied = []
    body = match.group(0)
    for pin, net in gate_pins.items():
        if pin in OUTPUTS:
            continue
        name, _ = source_of(net, instances, drivers)
        if name and RESET_SOURCE in name:
            body = body.replace(f".{pin}({net})", f".{pin}(1'b1)")
            tied.append(pin)
    if not tied:
        print(f"no input of {gate_cell} {gate} comes from {RESET_SOURCE}")
        return 1

    open(target, "w").write(text[:match.start()] + body + text[match.end():])
    print(f"{port}: {flop} loses its reset, {gate_cell} {gate} pins {' '.join(tied)} tied to 1")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
