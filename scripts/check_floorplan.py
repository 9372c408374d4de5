#!/usr/bin/env python3
"""Holds a placed slice (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHECKS = ("utilization", "outline", "macros", "keepouts", "pins", "layers", "scan")

# the targets, written once here; the settings and the layout are held to them
TARGETS = {
    "utilization": 0.53,
    "frozen_core": (167.724, 119.880),
    "aspect": 1.4,
    "aspect_tolerance": 0.02,
    "pin_edge": "left",
    "pin_layers": {"M4", "M6"},
    "pin_span_top": 0.6,
    "top_layer": 6,
    "scan_chains": 4,
}


def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive auto_path tcl_library tcl_version tcl_patchLevel"
        " tcl_pkgPath tcl_platform errorInfo errorCode}} continue\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[set ::$name]\"\n"
        "}\n" % path
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return re.findall(r"\{[^}]*\}|\S+", text)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros


def read_def(path):
    layout = {"components": {}, "pins": {}, "directions": {}, "nets": {}, "rows": [], "special_layers": set()}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            match = re.search(r"- (\S+) (\S+)", entry)
            if match:
                layout["components"][match.group(1)] = (match.group(2), "UNPLACED", 0.0, 0.0, "N")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        layout["pins"][name.group(1)] = (use.group(1) if use else "SIGNAL", layers, location)
        layout["directions"][name.group(1)] = direction.group(1) if direction else "INPUT"
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"- (\S+)", entry)
        if name:
            layout["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))
    return layout


def core_box(layout, settings):
    margin = float(settings["core_margin"])
    die = layout["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def placed_box(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    """The edge that holds every signal pin of a macro, after orientation."""
    width, _ = master["size"]
    xs = [rect[0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    xs_high = [rect[2] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if xs and max(xs) < 0.1:
        side = "west"
    elif xs_high and min(xs_high) > width - 0.1:
        side = "east"
    else:
        return None
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, problems, detail):
        if problems:
            self.failures += 1
            for problem in problems[:20]:
                print(f"FAIL {check}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {check}: and {len(problems) - 20} more")
        else:
            print(f"PASS {check}: {detail}")


def area_by_kind(instances, lef):
    """Area of (name, master) pairs as cells, macros, taps and fill, and the masters without LEF."""
    areas = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0}
    unknown = set()
    for name, master_name in instances:
        master = lef.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        area = master["size"][0] * master["size"][1]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            areas["macros"] += area
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            areas["taps"] += area
        # decap cells are spacers in the ASAP7 LEF
        elif kind == "CORE SPACER":
            areas["fill"] += area
        else:
            areas["cells"] += area
    return areas, sorted(unknown)


def netlist_utilization(path, lef, die, core):
    """Cells and macros of the floorplan stage's DEF over the core, taps apart: the figure, areas and problems."""
    try:
        floorplan = read_def(path)
    except (OSError, AttributeError, ValueError) as error:
        return None, None, [f"cannot read the floorplan DEF {path}: {error}"]
    areas, unknown = area_by_kind(((name, item[0]) for name, item in floorplan["components"].items()), lef)
    problems = [f"the floorplan DEF has no LEF for {name}" for name in unknown]
    if any(abs(a - b) > 1e-6 for a, b in zip(floorplan["die"], die)):
        problems.append(f"the floorplan DEF's die {floorplan['die']} is not the layout's {die}")
    if areas["cells"] == 0.0 or areas["macros"] == 0.0:
        problems.append(f"the floorplan DEF {path} holds no cells or no macros")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return (areas["cells"] + areas["macros"]) / core_area, areas, problems


def check_utilization(layout, floorplan_path, lef, settings, report):
    core = core_box(layout, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    target = TARGETS["utilization"]
    problems = []
    frozen_width, frozen_height = TARGETS["frozen_core"]
    if abs(width - frozen_width) > 1e-3 or abs(height - frozen_height) > 1e-3:
        problems.append(f"core {width:.3f} x {height:.3f} um, "
                        f"not the frozen {frozen_width:.3f} x {frozen_height:.3f} um")
    if abs(float(settings["core_utilization"]) - target) > 1e-9:
        problems.append(f"settings aim at {settings['core_utilization']}, target {target}")
    if floorplan_path is None:
        report.result("utilization", problems + ["needs the floorplan stage's DEF (--floorplan-def)"], "")
        return

    value, areas, more = netlist_utilization(floorplan_path, lef, layout["die"], core)
    problems += more
    if value is None:
        report.result("utilization", problems, "")
        return
    if value > target:
        problems.append(f"the floorplanned netlist takes {100 * value:.2f}% of the core, "
                        f"over the {100 * target:.0f}% target")

    # The placed figure is reported beside the target and not held to it,
    # because placement, the clock tree and repair add cells after the floorplan.
    placed, unknown = area_by_kind(((name, item[0]) for name, item in layout["components"].items()), lef)
    problems += [f"the placed DEF has no LEF for {name}" for name in unknown]
    placed_value = (placed["cells"] + placed["taps"] + placed["macros"]) / (width * height)
    report.result("utilization", problems,
                  f"floorplanned netlist {100 * value:.2f}% of the {width:.3f} x {height:.3f} um core "
                  f"(cells {areas['cells']:,.1f} um2 and macros {areas['macros']:,.1f} um2, taps "
                  f"{areas['taps']:,.1f} um2 not counted; limit {100 * target:.0f}%), placed "
                  f"{100 * placed_value:.2f}% (all cells but fill, taps and spares included, and the macros)")


def check_outline(layout, settings, report):
    core = core_box(layout, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    problems = []
    if width < height:
        problems.append(f"long side north-south ({width:.2f} x {height:.2f} um)")
    aspect = width / height
    if abs(aspect - TARGETS["aspect"]) > TARGETS["aspect_tolerance"]:
        problems.append(f"aspect {aspect:.3f}, target {TARGETS['aspect']}")
    if abs(float(settings["core_aspect"]) - TARGETS["aspect"]) > 1e-9:
        problems.append(f"settings aim at {settings['core_aspect']}")
    report.result("outline", problems, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")


def macro_instances(layout, lef):
    found = {}
    for name, (master_name, status, x, y, orient) in layout["components"].items():
        master = lef.get(master_name)
        if master and master["class"].startswith("BLOCK"):
            found[name] = (master_name, status, placed_box(master, x, y, orient), pin_side(master, orient))
    return found


def check_macros(layout, lef, settings, report):
    macros = macro_instances(layout, lef)
    core = core_box(layout, settings)
    lanes = int(settings["lanes"])
    pattern = re.compile(settings["bank_index_regexp"])
    banks = {}
    problems = []
    for name, (master_name, status, box, side) in macros.items():
        if status not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {status}, not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} lies outside the core")
        if side is None:
            problems.append(f"{name} has no single pin edge")
        if master_name == settings["bank_master"]:
            match = pattern.search(name)
            if match:
                banks[int(match.group(1))] = (name, box, side)
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first][2], macros[second][2]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                problems.append(f"{first} overlaps {second}")
    if len(banks) != 2 * lanes:
        problems.append(f"{len(banks)} record banks, expected {2 * lanes}")
    pairs = 0
    for lane in range(lanes):
        if lane not in banks or lane + lanes not in banks:
            continue
        west, east = banks[lane], banks[lane + lanes]
        if abs(west[1][1] - east[1][1]) > 1e-6:
            problems.append(f"banks {lane} and {lane + lanes} stand in different rows")
        elif west[1][2] > east[1][0]:
            problems.append(f"bank {lane} is not west of bank {lane + lanes}")
        elif west[2] != "east" or east[2] != "west":
            problems.append(f"banks {lane} and {lane + lanes} do not face each other")
        else:
            between = [name for name, item in macros.items()
                       if item[2][0] >= west[1][2] - 1e-6 and item[2][2] <= east[1][0] + 1e-6
                       and item[2][1] < west[1][3] and item[2][3] > west[1][1]]
            if between:
                problems.append(f"{between[0]} stands in the channel of lane {lane}")
            else:
                pairs += 1
    for name, (master_name, status, box, side) in macros.items():
        if master_name != settings["state_master"]:
            continue
        if (side == "west" and box[0] - core[0] < 1.0) or (side == "east" and core[2] - box[2] < 1.0):
            problems.append(f"{name} has its pins against the core edge")
    report.result("macros", problems, f"{len(macros)} macros, {pairs} facing bank pairs")


def check_keepouts(layout, lef, settings, report):
    macros = macro_instances(layout, lef)
    halo = float(settings["macro_halo_x"])
    zones = []
    for name, (master_name, status, box, side) in macros.items():
        if side == "west":
            zones.append((name, (box[0] - halo, box[1], box[0], box[3])))
        elif side == "east":
            zones.append((name, (box[2], box[1], box[2] + halo, box[3])))
    problems = []
    if halo < 1.0:
        problems.append(f"pin-edge halo {halo} um leaves the router no room")
    for name, (master_name, status, x, y, orient) in layout["components"].items():
        master = lef.get(master_name)
        if master is None or master["class"].startswith("BLOCK"):
            continue
        box = placed_box(master, x, y, orient)
        for macro, zone in zones:
            if box[0] < zone[2] - 1e-6 and zone[0] < box[2] - 1e-6 and box[1] < zone[3] - 1e-6 and zone[1] < box[3] - 1e-6:
                problems.append(f"{name} stands in front of the pins of {macro}")
    report.result("keepouts", problems, f"{len(zones)} pin edges clear for {halo} um")


def check_pins(layout, settings, report):
    die = layout["die"]
    height = die[3] - die[1]
    problems = []
    signal = 0
    for name, (use, layers, location) in layout["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        signal += 1
        if location is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = location
        edge = {abs(x - die[0]): "left", abs(die[2] - x): "right", abs(y - die[1]): "bottom", abs(die[3] - y): "top"}
        side = edge[min(edge)]
        if side != TARGETS["pin_edge"]:
            problems.append(f"{name} is on the {side} edge")
        elif y - die[1] > TARGETS["pin_span_top"] * height:
            problems.append(f"{name} at y {y:.2f} um is above the southern part of the edge")
        if not layers <= TARGETS["pin_layers"]:
            problems.append(f"{name} is on {', '.join(sorted(layers))}")
    if settings.get("pin_edge") != TARGETS["pin_edge"]:
        problems.append(f"settings put the pins on the {settings.get('pin_edge')} edge")
    span = [float(value) for value in tcl_list(settings.get("pin_span", "0 1"))]
    if span[1] > TARGETS["pin_span_top"]:
        problems.append(f"settings let pins reach {span[1]} of the edge")
    if not set(tcl_list(settings.get("pin_layers", ""))) <= TARGETS["pin_layers"]:
        problems.append(f"settings put pins on {settings.get('pin_layers')}")
    report.result("pins", problems, f"{signal} pins on the {TARGETS['pin_edge']} edge, southern part, M4 and M6")


def glob_pattern(text):
    """A Tcl glob as a regular expression: * and ? are wild, a backslash quotes."""
    parts, quoted = [], False
    for char in text:
        if quoted:
            parts.append(re.escape(char))
            quoted = False
        elif char == "\\":
            quoted = True
        elif char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        else:
            parts.append(re.escape(char))
    return re.compile("".join(parts))


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def check_layers(layout, settings, report):
    problems = []
    top = TARGETS["top_layer"]
    for key in ("max_routing_layer", "min_routing_layer", "min_clock_layer"):
        if layer_number(settings[key]) > top or layer_number(settings[key]) < 1:
            problems.append(f"{key} is {settings[key]}")
    for layer in layout["special_layers"]:
        if layer_number(layer) > top:
            problems.append(f"supply wires on {layer}")
    for name, (use, layers, location) in layout["pins"].items():
        if any(layer_number(layer) > top for layer in layers):
            problems.append(f"pin {name} on {layers}")
    report.result("layers", problems,
                  f"routing {settings['min_routing_layer']} to {settings['max_routing_layer']} over M1 rails, "
                  f"nothing above M{top}")


def check_scan(layout, lef, settings, report):
    components = layout["components"]
    pin_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if layout["directions"].get(pin) == "OUTPUT":
                    loads[net].append((instance, pin))
                continue
            master = lef.get(components.get(instance, ("",))[0])
            if master and master["pins"].get(pin, {}).get("direction") == "INPUT":
                loads[net].append((instance, pin))

    def is_buffer(instance):
        master = components[instance][0]
        return re.match(r"(BUF|INV|HB)", master) is not None

    def next_stops(net):
        stops, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if (instance == "PIN" and pin.startswith(settings["scan_out_port"] + "[")) or pin == "SI":
                    stops.append((instance, pin))
                elif instance != "PIN" and is_buffer(instance) and pin == "A" and (instance, "Y") in pin_net:
                    queue.append(pin_net[(instance, "Y")])
        return stops

    flops = {name for name, item in components.items()
             if item[0] in lef and "SI" in lef[item[0]]["pins"]}
    # spare flip-flops belong on no chain
    spares = {name for name in flops if name.replace("\\", "").startswith("spare_")}
    flops -= spares
    unscanned = [glob_pattern(pattern) for pattern in tcl_list(settings["unscanned_flop_patterns"])]
    plain = [name for name, item in components.items() if re.match(r"DFF", item[0])
             and not any(re.fullmatch(pattern, name.replace("\\", "")) for pattern in unscanned)]
    chains = int(settings["scan_chains"])
    sync_patterns = [glob_pattern(pattern) for pattern in tcl_list(settings["sync_first_stage_patterns"])]
    seen = {}
    problems = [f"{name} is a flip-flop without scan" for name in plain]
    if chains != TARGETS["scan_chains"]:
        problems.append(f"settings ask for {chains} chains")
    lengths = []
    for chain in range(chains):
        start = f"{settings['scan_in_port']}[{chain}]"
        end = f"{settings['scan_out_port']}[{chain}]"
        net = pin_net.get(("PIN", start))
        length, last = 0, None
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flip-flops ({len(stops)} next stops)")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != end:
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if instance in seen:
                problems.append(f"{instance} is on chains {seen[instance]} and {chain}")
                break
            seen[instance] = chain
            length += 1
            last = instance
            net = pin_net.get((instance, "QN"))
        else:
            problems.append(f"chain {chain} has no start at {start}")
        if last and any(pattern.fullmatch(last.replace("\\", "")) for pattern in sync_patterns):
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    missing = flops - set(seen)
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    chained_spares = spares & set(seen)
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flip-flops on a chain, such as {sorted(chained_spares)[0]}")
    report.result("scan", problems, f"{chains} chains of {', '.join(str(length) for length in lengths)} flip-flops, "
                  f"all {len(flops)} scan flip-flops on exactly one, {len(spares)} spare flip-flops on none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="the floorplan stage's DEF, for the utilization target")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--only", default=",".join(CHECKS))
    options = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_32x46.lef")] + options.lef
    lef = read_lef(lefs)
    settings = read_settings(options.settings)
    layout = read_def(options.def_file)
    report = Report()
    selected = options.only.split(",")
    for check in selected:
        if check not in CHECKS:
            parser.error(f"unknown check {check}")
    if "utilization" in selected:
        check_utilization(layout, options.floorplan_def, lef, settings, report)
    if "outline" in selected:
        check_outline(layout, settings, report)
    if "macros" in selected:
        check_macros(layout, lef, settings, report)
    if "keepouts" in selected:
        check_keepouts(layout, lef, settings, report)
    if "pins" in selected:
        check_pins(layout, settings, report)
    if "layers" in selected:
        check_layers(layout, settings, report)
    if "scan" in selected:
        check_scan(layout, lef, settings, report)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
