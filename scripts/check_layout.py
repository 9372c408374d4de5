#!/usr/bin/env python3
"""Holds the routed slice and top (DEF) to the floorplan targets that sign-off does not measure."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import area_by_kind, netlist_utilization, read_lef

CHECKS = ("slice_outline", "slice_utilization", "die_aspect", "channels", "pll_ring_cells",
          "pll_ring_routing", "pll_supplies", "slice_pairs", "slice_pins", "ports", "slvt")

# The die is built from the slice outline, the spine and the channels rather
# than aimed at a ratio, so we allow 0.05 (about 4%) either way.
#
# Openings in the PLL ring reach 1 um either side of the pin they serve.
TARGETS = {
    "slice_aspect": 1.4,
    "slice_aspect_tolerance": 0.02,
    "utilization": 0.53,
    "frozen_core": (167.724, 119.880),
    "die_aspect": 1.4,
    "die_aspect_tolerance": 0.05,
    "channel": 12.0,
    "pll_ring": 6.0,
    "pll_opening_margin": 1.0,
    "slices": 8,
    "slvt_share": 0.25,
}

SLICE_MASTER = "rack_slice"
PLL_MASTER = "rack_pll"
PLL_SUPPLY_PINS = ("VDDPLL", "VSSPLL")
NORTH_PORTS = ("ref_clk",)
EPSILON = 1e-6

# The PLL abstract keeps this much clear round each pin, inside its body, for
# the wire that lands on the pin.
PIN_CLEARANCE = 0.1

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
MIRROR_Y = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


class ParseError(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def inside(a, b):
    return a[0] >= b[0] - EPSILON and a[1] >= b[1] - EPSILON and a[2] <= b[2] + EPSILON and a[3] <= b[3] + EPSILON


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


# technology: routing widths and via extents

def read_technology(paths):
    widths = {}
    vias = {}
    sites = {}
    for path in paths:
        layer = via = site = None
        routing = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer is not None:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer is not None and routing:
                widths.setdefault(layer, float(words[1]))
            elif words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "VIA" and len(words) >= 2:
                via = {"layers": [], "boxes": []}
                vias[words[1]] = via
                layer = None
            elif via is not None and words[0] == "LAYER":
                via["layers"].append(words[1])
            elif via is not None and words[0] == "RECT":
                via["boxes"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END":
                if via is not None:
                    via = None
                elif layer is not None and len(words) > 1 and words[1] == layer:
                    layer = None
                elif site is not None and len(words) > 1 and words[1] == site:
                    site = None
    return {"widths": widths, "vias": vias, "sites": sites}


def def_via(tokens, scale, widths):
    """One entry of a DEF VIAS section, as the box that its metal covers."""
    layers, boxes = [], []
    options = {}
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and tokens[index + 1] == "RECT":
            layers.append(tokens[index + 2])
            values = [int(tokens[index + 4]), int(tokens[index + 5]), int(tokens[index + 8]), int(tokens[index + 9])]
            boxes.append(tuple(value / scale for value in values))
            index += 11
        elif word == "+" and tokens[index + 1] == "POLYGON":
            layers.append(tokens[index + 2])
            index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                points.append((int(tokens[index + 1]) / scale, int(tokens[index + 2]) / scale))
                index += 4
            boxes.append((min(p[0] for p in points), min(p[1] for p in points),
                          max(p[0] for p in points), max(p[1] for p in points)))
        elif word == "+":
            key = tokens[index + 1]
            index += 2
            values = []
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            options[key] = values
        else:
            index += 1
    if "VIARULE" in options:
        try:
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            layers = list(options["LAYERS"])
        except (KeyError, ValueError) as error:
            raise ParseError(f"via {tokens[1]}: {error}")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for enclosure_x, enclosure_y, shift_x, shift_y in ((bottom_x, bottom_y, offset[0], offset[1]),
                                                           (top_x, top_y, offset[2], offset[3])):
            center_x, center_y = origin[0] + shift_x, origin[1] + shift_y
            boxes.append(((center_x - half_x - enclosure_x) / scale, (center_y - half_y - enclosure_y) / scale,
                          (center_x + half_x + enclosure_x) / scale, (center_y + half_y + enclosure_y) / scale))
    if not boxes:
        raise ParseError(f"via {tokens[1]} has no shapes")
    return {"layers": [layer for layer in layers if layer in widths], "box": bounds(boxes)}


# DEF, read a statement at a time

class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.vias = {}
        self.rules = {}
        self.region_shapes = []
        self.wires_read = False


def statements(handle, end):
    """Statements of a section, each as its tokens, up to the END line."""
    collected = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("END " + end):
            if collected:
                raise ParseError(f"unfinished statement in {end}: {' '.join(collected[:6])}")
            return
        collected.extend(tokens_of(stripped))
        if collected[-1] == ";":
            yield collected
            collected = []
    raise ParseError(f"no END {end}")


def read_layout(path, lef, technology, region_of=None):
    """A DEF file. Wires are read only where region_of, given the components, names a region."""
    layout = Layout(path)
    widths = technology["widths"]
    region = None
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(str(error))
    with handle:
        for line in handle:
            words = tokens_of(line)
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout.scale = float(words[3])
            elif key == "DIEAREA":
                if layout.scale is None:
                    raise ParseError("DIEAREA before UNITS")
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(values) != 4:
                    raise ParseError("DIEAREA is not a rectangle")
                layout.die = tuple(value / layout.scale for value in values)
            elif key == "ROW":
                if words[2] not in technology["sites"]:
                    raise ParseError(f"row {words[1]}: no site {words[2]}")
                site_width, site_height = technology["sites"][words[2]]
                if words[5] in ("E", "W", "FE", "FW"):
                    site_width, site_height = site_height, site_width
                x, y, count_x, count_y, step_x, step_y = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
                layout.rows.append((x / layout.scale, y / layout.scale,
                                    (x + (count_x - 1) * step_x) / layout.scale + site_width,
                                    (y + (count_y - 1) * step_y) / layout.scale + site_height))
            elif key == "VIAS":
                for tokens in statements(handle, "VIAS"):
                    layout.vias[tokens[1]] = def_via(tokens, layout.scale, widths)
            elif key == "NONDEFAULTRULES":
                for tokens in statements(handle, "NONDEFAULTRULES"):
                    rule = {}
                    for index, word in enumerate(tokens):
                        if word == "LAYER" and tokens[index + 2] == "WIDTH":
                            rule[tokens[index + 1]] = int(tokens[index + 3]) / layout.scale
                    layout.rules[tokens[1]] = rule
            elif key == "COMPONENTS":
                for tokens in statements(handle, "COMPONENTS"):
                    read_component(layout, tokens, lef)
                if region_of is not None:
                    region = region_of(layout)
            elif key == "PINS":
                for tokens in statements(handle, "PINS"):
                    read_pin(layout, tokens)
            elif key in ("SPECIALNETS", "NETS"):
                special = key == "SPECIALNETS"
                for tokens in statements(handle, key):
                    read_net(layout, tokens, special, region, technology)
                if not special:
                    layout.wires_read = region is not None
    if layout.scale is None or layout.die is None:
        raise ParseError("no UNITS or DIEAREA")
    return layout


def read_component(layout, tokens, lef):
    name, master = tokens[1], tokens[2]
    if master not in lef:
        raise ParseError(f"component {name}: no LEF for {master}")
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            x, y = int(tokens[index + 2]) / layout.scale, int(tokens[index + 3]) / layout.scale
            orient = tokens[index + 5]
            if orient not in ORIENTS:
                raise ParseError(f"component {name}: orientation {orient}")
            layout.components[name] = (master, x, y, orient)
            return
    raise ParseError(f"component {name} is not placed")


def pin_transform(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_pin(layout, tokens):
    name = tokens[1]
    pin = {"net": None, "use": "SIGNAL", "special": False, "shapes": []}
    ports = []
    shapes = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "NET":
            pin["net"] = tokens[index + 2]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "USE":
            pin["use"] = tokens[index + 2]
        elif key in ("PORT",) or (key == "LAYER" and shapes is None):
            shapes = []
            ports.append({"shapes": shapes, "at": None})
        if key == "LAYER":
            layer = tokens[index + 2]
            at = tokens.index("(", index)
            corner = [int(tokens[at + 1]), int(tokens[at + 2]), int(tokens[at + 5]), int(tokens[at + 6])]
            shapes.append((layer, [value / layout.scale for value in corner]))
        elif key == "POLYGON":
            layer = tokens[index + 2]
            cursor = index + 3
            points = []
            while tokens[cursor] == "(":
                points.append((int(tokens[cursor + 1]) / layout.scale, int(tokens[cursor + 2]) / layout.scale))
                cursor += 4
            shapes.append((layer, [min(p[0] for p in points), min(p[1] for p in points),
                                   max(p[0] for p in points), max(p[1] for p in points)]))
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports:
                raise ParseError(f"pin {name} is placed before any shape")
            ports[-1]["at"] = ((int(tokens[index + 3]) / layout.scale, int(tokens[index + 4]) / layout.scale),
                               tokens[index + 6])
        index += 2
    for port in ports:
        if port["at"] is None:
            if not port["shapes"]:
                continue
            raise ParseError(f"pin {name} has a shape that is not placed")
        (origin_x, origin_y), orient = port["at"]
        if orient not in ORIENTS:
            raise ParseError(f"pin {name}: orientation {orient}")
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            a = pin_transform((x0, y0), orient)
            b = pin_transform((x1, y1), orient)
            pin["shapes"].append((layer, (origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
                                          origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1]))))
    layout.pins[name] = pin


ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def read_net(layout, tokens, special, region, technology):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    net = {"connections": connections, "use": "SIGNAL", "rule": None}
    (layout.special_nets if special else layout.nets)[name] = net
    if region is None:
        for position in range(index, len(tokens) - 1):
            if tokens[position] == "+" and tokens[position + 1] == "USE":
                net["use"] = tokens[position + 2]
        return
    while index < len(tokens):
        word = tokens[index]
        if word == ";":
            break
        if word != "+":
            raise ParseError(f"net {name}: unexpected {word}")
        key = tokens[index + 1]
        if key == "USE":
            net["use"] = tokens[index + 2]
            index += 3
        elif key == "NONDEFAULTRULE":
            net["rule"] = tokens[index + 2]
            if net["rule"] not in layout.rules:
                raise ParseError(f"net {name}: no rule {net['rule']}")
            index += 3
        elif key in ROUTE_STARTS or key == "SHIELD":
            index += 3 if key == "SHIELD" else 2
            index = read_wiring(layout, tokens, index, name, net, special, region, technology)
        elif key in ("RECT", "POLYGON") and special:
            layer = tokens[index + 2]
            cursor = index + 3
            if tokens[cursor] == "+" and tokens[cursor + 1] in ("SHAPE", "MASK"):
                cursor += 3
            points = []
            while tokens[cursor] == "(":
                points.append((int(tokens[cursor + 1]) / layout.scale, int(tokens[cursor + 2]) / layout.scale))
                cursor += 4
            add_shape(layout, name, special, layer, (min(p[0] for p in points), min(p[1] for p in points),
                                                    max(p[0] for p in points), max(p[1] for p in points)), region)
            index = cursor
        else:
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1


def add_shape(layout, net, special, layer, box, region):
    if overlaps(box, region):
        layout.region_shapes.append((net, special, layer, box))


def read_wiring(layout, tokens, index, name, net, special, region, technology):
    """One ROUTED (or FIXED, COVER) statement and its NEW paths, up to the next option."""
    widths = technology["widths"]
    scale = layout.scale
    rule = layout.rules.get(net["rule"], {}) if net["rule"] else {}
    while True:
        layer = tokens[index]
        if layer not in widths:
            raise ParseError(f"net {name}: unknown layer {layer}")
        index += 1
        width = None
        taper = False
        if special and tokens[index].isdigit():
            width = int(tokens[index]) / scale
            index += 1
        while True:
            word = tokens[index]
            if word == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif word in ("MASK", "STYLE"):
                index += 2
            elif word in ("TAPER", "TAPERRULE"):
                taper = True
                index += 1 if word == "TAPER" else 2
            else:
                break
        if width is None:
            width = widths[layer] if taper else rule.get(layer, widths[layer])

        # Regular wires run half their width past each point, special wires stop at it.
        extension_default = 0.0 if special else width / 2
        current = None
        while True:
            word = tokens[index]
            if word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = current[0] if values[0] == "*" else int(values[0]) / scale
                y = current[1] if values[1] == "*" else int(values[1]) / scale
                extension = int(values[2]) / scale if len(values) > 2 else extension_default
                point = (x, y, extension)
                if current is not None:
                    add_shape(layout, name, special, layer, wire_box(current, point, width / 2), region)
                current = point
                index = close + 1
            elif word == "RECT":
                values = [int(value) / scale for value in tokens[index + 2:index + 6]]
                box = (current[0] + values[0], current[1] + values[1], current[0] + values[2], current[1] + values[3])
                add_shape(layout, name, special, layer, box, region)
                index += 7
            elif word == "VIRTUAL":
                current = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, extension_default)
                index += 5
            elif word == "MASK":
                index += 2
            elif word == "NEW":
                index += 1
                break
            elif word in ("+", ";"):
                return index
            else:
                via = layout.vias.get(word) or technology["vias"].get(word)
                if via is None or current is None:
                    raise ParseError(f"net {name}: unknown via or word {word}")
                box = via["box"] if "box" in via else bounds(via["boxes"])
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
                columns = rows = 1
                step_x = step_y = 0.0
                if tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]) / scale, int(tokens[index + 6]) / scale
                    index += 7
                add_shape(layout, name, special, layer,
                          (current[0] + box[0], current[1] + box[1],
                           current[0] + box[2] + (columns - 1) * step_x, current[1] + box[3] + (rows - 1) * step_y),
                          region)
                routing = [item for item in via["layers"] if item in widths]
                others = [item for item in routing if item != layer]
                if others:
                    layer = others[-1]
                    if not special:
                        width = widths[layer] if taper else rule.get(layer, widths[layer])
                        extension_default = width / 2


def wire_box(start, end, half_width):
    if abs(start[1] - end[1]) < EPSILON:
        x0, x1 = sorted((start[0], end[0]))
        first, last = (start, end) if start[0] <= end[0] else (end, start)
        return (x0 - first[2], start[1] - half_width, x1 + last[2], start[1] + half_width)
    if abs(start[0] - end[0]) < EPSILON:
        y0, y1 = sorted((start[1], end[1]))
        first, last = (start, end) if start[1] <= end[1] else (end, start)
        return (start[0] - half_width, y0 - first[2], start[0] + half_width, y1 + last[2])
    return (min(start[0], end[0]) - half_width, min(start[1], end[1]) - half_width,
            max(start[0], end[0]) + half_width, max(start[1], end[1]) + half_width)


# placed shapes of instances

def placed_box(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def place_point(point, size, orient):
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x)}[orient]


def place_rect(rect, master, x, y, orient):
    a = place_point(rect[0:2], master["size"], orient)
    b = place_point(rect[2:4], master["size"], orient)
    return (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))


def kind(master):
    """The kind of a master by its LEF class. Decap cells are spacers, so they count as fill."""
    cls = master["class"]
    if cls.startswith("BLOCK"):
        return "block"
    if cls == "CORE SPACER":
        return "fill"
    if cls == "CORE WELLTAP":
        return "tap"
    if cls.startswith("CORE"):
        return "cell"
    return "other"


def instances_of(layout, master_name):
    return {name: item for name, item in layout.components.items() if item[0] == master_name}


# results

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, passed, figure, problems=()):
        print(f"{'PASS' if passed else 'FAIL'} {check}: {figure}")
        for problem in list(problems)[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    and {len(problems) - 10} more")
        if not passed:
            self.failures += 1

    def missing(self, check, what):
        self.result(check, False, f"cannot run without {what}")


# slice level

def check_slice_outline(slice_layout, report):
    x0, y0, x1, y1 = slice_layout.die
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    target, tolerance = TARGETS["slice_aspect"], TARGETS["slice_aspect_tolerance"]
    problems = []
    if width < height:
        problems.append("the long side runs north-south, toward the spine edge")
    if abs(aspect - target) > tolerance:
        problems.append(f"aspect {aspect:.3f}:1 is off {target}:1 by more than {tolerance}")
    report.result("slice_outline", not problems,
                  f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1, long side "
                  f"{'east-west' if width >= height else 'north-south'} "
                  f"(limit {target}:1 within {tolerance}, long side away from the spine)", problems)


def check_slice_utilization(slice_layout, floorplan_path, lef, report):
    if not slice_layout.rows:
        report.result("slice_utilization", False, "no rows, so no core area")
        return
    if floorplan_path is None:
        report.missing("slice_utilization", "the floorplan stage's DEF (--floorplan-def)")
        return
    core = bounds(slice_layout.rows)
    width, height = core[2] - core[0], core[3] - core[1]
    target = TARGETS["utilization"]
    frozen_width, frozen_height = TARGETS["frozen_core"]
    problems = []
    if abs(width - frozen_width) > 1e-3 or abs(height - frozen_height) > 1e-3:
        problems.append(f"the core is {width:.3f} x {height:.3f} um, "
                        f"not the frozen {frozen_width:.3f} x {frozen_height:.3f} um")
    value, areas, more = netlist_utilization(floorplan_path, lef, slice_layout.die, core)
    problems += more
    if value is None:
        report.result("slice_utilization", False, "no figure from the floorplan DEF", problems)
        return
    if value > target:
        problems.append(f"the floorplanned netlist takes {100 * value:.2f}% of the core, "
                        f"over the {100 * target:.0f}% target")

    # The routed figure is reported beside the target, not held to it.
    routed, _ = area_by_kind(((name, item[0]) for name, item in slice_layout.components.items()), lef)
    routed_value = (routed["cells"] + routed["taps"] + routed["macros"]) / (width * height)
    report.result("slice_utilization", not problems,
                  f"{100 * value:.2f}% of the {width:.3f} x {height:.3f} um core by the floorplanned netlist "
                  f"(cells {areas['cells']:,.1f} um2 and macros {areas['macros']:,.1f} um2, taps "
                  f"{areas['taps']:,.1f} um2 not counted), {100 * routed_value:.2f}% routed (all cells but fill, "
                  f"taps and spares included, and the macros) (limit {100 * target:.0f}% by the netlist, in the "
                  f"frozen {frozen_width:.3f} x {frozen_height:.3f} um core)", problems)


def check_die_aspect(top, report):
    x0, y0, x1, y1 = top.die
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    target, tolerance = TARGETS["die_aspect"], TARGETS["die_aspect_tolerance"]
    passed = abs(aspect - target) <= tolerance
    report.result("die_aspect", passed, f"{width:.3f} x {height:.3f} um, 1:{aspect:.3f} "
                  f"(limit 1:{target} within {tolerance}, long side north-south)")


def slice_boxes(top, lef):
    boxes = {}
    for name, (master_name, x, y, orient) in instances_of(top, SLICE_MASTER).items():
        boxes[name] = (placed_box(lef[master_name], x, y, orient), orient)
    return boxes


def check_channels(top, lef, report):
    boxes = slice_boxes(top, lef)
    if len(boxes) < 2:
        report.result("channels", False, f"{len(boxes)} slices, nothing to measure")
        return
    middle = (top.die[0] + top.die[2]) / 2
    names = sorted(boxes)
    gaps, problems = [], []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first][0], boxes[second][0]
            if ((a[0] + a[2]) / 2 < middle) != ((b[0] + b[2]) / 2 < middle):
                continue
            if overlaps(a, b):
                problems.append(f"{first} overlaps {second}")
                continue
            if a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON:
                band = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                gap = band[3] - band[1]
            elif a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON:
                band = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                gap = band[2] - band[0]
            else:
                continue
            if any(overlaps(band, boxes[other][0]) for other in names if other not in (first, second)):
                continue
            gaps.append(gap)
            if gap > TARGETS["channel"] + EPSILON:
                problems.append(f"{gap:.3f} um between {first} and {second}")
    if not gaps:
        problems.append("no two slices stand side by side")
    widest = max(gaps) if gaps else 0.0
    report.result("channels", not problems,
                  f"widest {widest:.3f} um over {len(gaps)} channels (limit {TARGETS['channel']:.0f} um)", problems)


def find_pll(top, lef):
    plls = instances_of(top, PLL_MASTER)
    if len(plls) != 1:
        return None
    name, (master_name, x, y, orient) = next(iter(plls.items()))
    return name, placed_box(lef[master_name], x, y, orient)


def pll_region(lef):
    def region(layout):
        found = find_pll(layout, lef)
        return grow(found[1], TARGETS["pll_ring"]) if found else None
    return region


def check_ring_cells(top, lef, report):
    found = find_pll(top, lef)
    if found is None:
        report.result("pll_ring_cells", False, "the layout has no single PLL instance")
        return
    pll_name, body = found
    ring = grow(body, TARGETS["pll_ring"])
    problems = []
    for name, (master_name, x, y, orient) in top.components.items():
        if name == pll_name:
            continue
        box = placed_box(lef[master_name], x, y, orient)
        if overlaps(box, ring):
            problems.append(f"{name} ({master_name}) at {x:.3f} {y:.3f} is within the ring")
    report.result("pll_ring_cells", not problems,
                  f"{len(problems)} of {len(top.components) - 1} instances, fill and taps included, in the ring "
                  f"{ring[0]:.3f} {ring[1]:.3f} {ring[2]:.3f} {ring[3]:.3f} "
                  f"(limit none within {TARGETS['pll_ring']:.0f} um of the PLL)", problems)


def pll_openings(top, lef, pll_name, body):
    """For each net on a PLL pin, the strips in line with that pin where it may cross the ring."""
    master = lef[PLL_MASTER]
    _, x, y, orient = top.components[pll_name]
    ring = grow(body, TARGETS["pll_ring"])
    margin = TARGETS["pll_opening_margin"]
    strips = {}
    for pin_name, pin in master["pins"].items():
        for rect in pin["rects"]:
            px0, py0, px1, py1 = place_rect(rect, master, x, y, orient)
            side = min((py0 - body[1], "south"), (body[3] - py1, "north"),
                       (px0 - body[0], "west"), (body[2] - px1, "east"))[1]
            strip = {"south": (px0 - margin, ring[1], px1 + margin, py1 + PIN_CLEARANCE),
                     "north": (px0 - margin, py0 - PIN_CLEARANCE, px1 + margin, ring[3]),
                     "west": (ring[0], py0 - margin, px1 + PIN_CLEARANCE, py1 + margin),
                     "east": (px0 - PIN_CLEARANCE, py0 - margin, ring[2], py1 + margin)}[side]
            strips.setdefault(pin_name, []).append(strip)
    openings = {}
    for nets in (top.nets, top.special_nets):
        for net_name, net in nets.items():
            for instance, pin_name in net["connections"]:
                if instance in (pll_name, "*") and pin_name in strips:
                    openings.setdefault(net_name, []).extend(strips[pin_name])
    return openings


def check_ring_routing(top, lef, report):
    found = find_pll(top, lef)
    if found is None:
        report.result("pll_ring_routing", False, "the layout has no single PLL instance")
        return
    pll_name, body = found
    ring = grow(body, TARGETS["pll_ring"])
    openings = pll_openings(top, lef, pll_name, body)
    if not top.wires_read:
        report.result("pll_ring_routing", False, "the DEF's wires were not read")
        return
    shapes = list(top.region_shapes)
    for name, pin in top.pins.items():
        for layer, box in pin["shapes"]:
            if overlaps(box, ring):
                shapes.append((pin["net"] or name, pin["special"], layer, box))
    problems = []
    own = 0
    landed = set()
    for net, special, layer, box in shapes:
        part = clip(box, ring)
        if any(inside(part, strip) for strip in openings.get(net, [])):
            own += 1
            landed.add(net)
            continue
        where = "in the ring beside its opening" if net in openings else "over the PLL or its ring"
        problems.append(f"{'supply ' if special else ''}net {net} on {layer} at "
                        f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} lies {where}")
    outside = len(problems)
    for net in sorted(set(openings) - landed):
        problems.append(f"PLL net {net} has no wire at its pin, so the layout is not routed")
    report.result("pll_ring_routing", not problems,
                  f"{outside} shapes over the PLL or its ring outside an opening, {own} shapes of "
                  f"{len(landed)} of {len(openings)} PLL nets in their openings (limit none, PLL nets only within "
                  f"{TARGETS['pll_opening_margin']:.0f} um of their own pins)", problems)


def check_pll_supplies(top, lef, report):
    found = find_pll(top, lef)
    if found is None:
        report.result("pll_supplies", False, "the layout has no single PLL instance")
        return
    pll_name = found[0]
    problems = []
    supply_nets = {}
    for pin_name in PLL_SUPPLY_PINS:
        holders = [net_name for net_name, net in list(top.special_nets.items()) + list(top.nets.items())
                   if (pll_name, pin_name) in net["connections"] or ("*", pin_name) in net["connections"]]
        if len(holders) != 1:
            problems.append(f"{pll_name}/{pin_name} is on {len(holders)} nets")
            continue
        supply_nets[pin_name] = holders[0]
    if len(set(supply_nets.values())) != len(supply_nets):
        problems.append("VDDPLL and VSSPLL share a net")
    masters = {item[0] for name, item in top.components.items() if name != pll_name}
    cell_supplies = {pin for master in masters for pin, item in lef[master]["pins"].items()
                     if item["use"] in ("POWER", "GROUND")}
    for pin_name, net_name in supply_nets.items():
        net = top.special_nets.get(net_name) or top.nets[net_name]
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            if instance == "*" and pin in cell_supplies:
                problems.append(f"net {net_name} takes every {pin} pin, the core supply of the cells")
            elif instance not in ("*", pll_name):
                problems.append(f"net {net_name} also reaches {instance}/{pin}")
        if not any(item["net"] == net_name and item["use"] in ("POWER", "GROUND") for item in top.pins.values()):
            problems.append(f"net {net_name} has no supply pin of its own")
    report.result("pll_supplies", not problems,
                  ", ".join(f"{pin} on {net}" for pin, net in supply_nets.items())
                  + " (limit a net each, apart from the core grid, with its own pin)", problems)


def check_slice_pairs(top, lef, report):
    boxes = slice_boxes(top, lef)
    problems = []
    if len(boxes) != TARGETS["slices"]:
        problems.append(f"{len(boxes)} slices, expected {TARGETS['slices']}")
    rows = {}
    for name, (box, orient) in boxes.items():
        if orient not in MIRROR_Y:
            problems.append(f"{name} is turned {orient}, so its long side runs north-south")
        rows.setdefault(round(box[1], 3), []).append(name)
    spines = set()
    pairs = 0
    for y, names in sorted(rows.items()):
        if len(names) != 2:
            problems.append(f"the row at y {y:.3f} um holds {len(names)} slices")
            continue
        west, east = sorted(names, key=lambda name: boxes[name][0][0])
        west_box, east_box = boxes[west][0], boxes[east][0]
        if MIRROR_Y.get(boxes[east][1]) != boxes[west][1]:
            problems.append(f"{west} ({boxes[west][1]}) and {east} ({boxes[east][1]}) are not mirror images")
        elif west_box[2] > east_box[0] - EPSILON:
            problems.append(f"{west} and {east} leave no spine between them")
        else:
            pairs += 1
        spines.add((round(west_box[2], 3), round(east_box[0], 3)))
    if len(spines) > 1:
        problems.append(f"the pairs do not line up on one spine: {sorted(spines)}")
    spine = next(iter(spines)) if len(spines) == 1 else (0.0, 0.0)
    report.result("slice_pairs", not problems,
                  f"{pairs} mirrored pairs in {len(rows)} rows, spine from {spine[0]:.3f} to {spine[1]:.3f} um "
                  f"(limit {TARGETS['slices'] // 2} pairs either side of one spine)", problems)


def check_slice_pins(top, lef, report):
    boxes = slice_boxes(top, lef)
    found = find_pll(top, lef)
    if not boxes or found is None:
        report.result("slice_pins", False, "the layout needs its slices and the PLL")
        return
    ring = grow(found[1], TARGETS["pll_ring"])
    middle = (top.die[0] + top.die[2]) / 2
    master = lef[SLICE_MASTER]
    signal_pins = {name: pin for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    count = 0
    for name, (box, orient) in sorted(boxes.items()):
        _, x, y, _ = top.components[name]
        facing_east = (box[0] + box[2]) / 2 < middle
        for pin_name, pin in signal_pins.items():
            count += 1
            if not pin["rects"]:
                problems.append(f"{name}/{pin_name} has no shape")
            for rect in pin["rects"]:
                px0, py0, px1, py1 = place_rect(rect, master, x, y, orient)
                distance = box[2] - px1 if facing_east else px0 - box[0]
                if distance > 0.01:
                    problems.append(f"{name}/{pin_name} lies {distance:.3f} um off the edge facing the spine")
                    break
                if py0 < ring[3] - EPSILON and py1 > ring[1] + EPSILON:
                    problems.append(f"{name}/{pin_name} at y {py0:.3f} um faces the PLL ring")
                    break
    report.result("slice_pins", not problems,
                  f"{count - len(problems)} of {count} slice pins on the spine-facing edge and clear of the PLL ring "
                  f"(limit all)", problems)


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_ports(top, report):
    problems = []
    placed = 0
    signal = 0
    for name, pin in sorted(top.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            problems.append(f"{name} has no placed shape")
            continue
        edge = edge_of(bounds([box for layer, box in pin["shapes"]]), top.die)
        wanted = "north" if name in NORTH_PORTS else "south"
        signal += 1
        if edge != wanted:
            problems.append(f"{name} is on the {edge} edge")
        else:
            placed += 1
    for name in NORTH_PORTS:
        if name not in top.pins:
            problems.append(f"no port {name}")
    report.result("ports", not problems,
                  f"{placed} of {signal} signal ports on their edge "
                  f"(limit {' '.join(NORTH_PORTS)} north, all others south)", problems)


def cell_counts(layout, lef):
    cells = slvt = 0
    for master_name, x, y, orient in layout.components.values():
        if kind(lef[master_name]) == "cell":
            cells += 1
            if master_name.endswith("_SL"):
                slvt += 1
    return cells, slvt


# Fill, decap and tap cells are left out, as in the placement report and in
# sign-off's cell count. Fillers come in every threshold voltage to continue
# the implant of their row, so counting them would water down the share.
def check_slvt(top, slice_layout, lef, report):
    top_cells, top_slvt = cell_counts(top, lef)
    slice_cells, slice_slvt = cell_counts(slice_layout, lef)
    copies = len(instances_of(top, SLICE_MASTER))
    cells = top_cells + copies * slice_cells
    slvt = top_slvt + copies * slice_slvt
    share = slvt / cells if cells else 1.0
    passed = cells > 0 and share <= TARGETS["slvt_share"]
    report.result("slvt", passed,
                  f"{100 * share:.2f}% SLVT, {slvt} of {cells} cells (top {top_slvt} of {top_cells}, "
                  f"{copies} slices of {slice_slvt} of {slice_cells}; fill, decap and tap cells not counted) "
                  f"(limit {100 * TARGETS['slvt_share']:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--floorplan-def", help="the slice's floorplan stage as DEF, for the utilization target")
    parser.add_argument("--slice-lef", default="build/rack_slice/views/rack_slice.lef")
    parser.add_argument("--pll-lef", default="ip/rack_pll/rack_pll.lef")
    parser.add_argument("--only", default=",".join(CHECKS))
    options = parser.parse_args()
    selected = options.only.split(",")
    for check in selected:
        if check not in CHECKS:
            parser.error(f"unknown check {check}")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    technology_lef = os.path.join(platform, "asap7_tech_1x_201209.lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_32x46.lef")] + [options.slice_lef, options.pll_lef]

    report = Report()
    try:
        for path in lefs + [technology_lef]:
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        lef = read_lef(lefs)
        technology = read_technology([technology_lef] + lefs[:3])
        for name in (SLICE_MASTER, PLL_MASTER):
            if name not in lef:
                raise ParseError(f"no LEF macro {name}")
        slice_layout = read_layout(options.slice_def, lef, technology) if options.slice_def else None
        top = read_layout(options.top_def, lef, technology, pll_region(lef)) if options.top_def else None
    except (ParseError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"FAIL parse: {error}")
        return 1

    slice_checks = {
        "slice_outline": lambda: check_slice_outline(slice_layout, report),
        "slice_utilization": lambda: check_slice_utilization(slice_layout, options.floorplan_def, lef, report),
    }
    top_checks = {
        "die_aspect": lambda: check_die_aspect(top, report),
        "channels": lambda: check_channels(top, lef, report),
        "pll_ring_cells": lambda: check_ring_cells(top, lef, report),
        "pll_ring_routing": lambda: check_ring_routing(top, lef, report),
        "pll_supplies": lambda: check_pll_supplies(top, lef, report),
        "slice_pairs": lambda: check_slice_pairs(top, lef, report),
        "slice_pins": lambda: check_slice_pins(top, lef, report),
        "ports": lambda: check_ports(top, report),
    }
    for check in CHECKS:
        if check not in selected:
            continue
        if check in slice_checks:
            if slice_layout:
                slice_checks[check]()
            else:
                report.missing(check, "the slice DEF")
        elif check in top_checks:
            if top:
                top_checks[check]()
            else:
                report.missing(check, "the top DEF")
        elif top and slice_layout:
            check_slvt(top, slice_layout, lef, report)
        else:
            report.missing(check, "both DEFs")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
