#!/usr/bin/env python3
"""Supply sources of the top for the IR check, from the bump plan and the routed top DEF.

usage: bump_sources.py TOP_DEF SETTINGS PLL_LEF > signoff/rack_top.sources.toml
"""
import re
import subprocess
import sys

STRAP_LAYER = "M7"


def fail(message):
    sys.exit("bump_sources: " + message)


def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name {bump_pitch bump_offsets bump_pad bump_point_step pll_bump_nets m7_straps pll_master pll_ring pll_bump_length} {\n"
        "  if {![info exists ::$name]} {puts stderr \"no setting $name\"; exit 1}\n"
        "  puts \"$name\\t[set ::$name]\"\n"
        "}\n" % path
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("%s: %s" % (path, result.stderr.strip() or "tclsh failed"))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_words(text):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", text)]


def section(text, name):
    start = re.search(r"^%s \d+ ;$" % name, text, re.M)
    end = re.search(r"^END %s$" % name, text, re.M)
    if start is None or end is None or end.start() < start.end():
        fail("no complete %s section" % name)
    return text[start.end():end.start()]


def statements(body):
    """The '- NAME ... ;' statements of a DEF section, each as a list of tokens."""
    tokens = body.split()
    items = []
    for token in tokens:
        if token == "-":
            items.append([])
        elif not items:
            fail("text before the first statement: %s" % token)
        else:
            items[-1].append(token)
    for item in items:
        if not item or item[-1] != ";":
            fail("statement %s is not closed" % (item[0] if item else "(empty)"))
    return items


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))

    for required in (r"^DESIGN \S+ ;$", r"^END DESIGN$"):
        if re.search(required, text, re.M) is None:
            fail("%s: no line like %s" % (path, required.strip("^$")))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
    if units is None or die is None:
        fail("%s: no UNITS or no DIEAREA from the origin" % path)

    layout = {
        "dbu": int(units.group(1)),
        "die": (int(die.group(1)), int(die.group(2))),
        "components": {},
        "pins": {},
        "straps": {},
    }

    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"(\S+) (\S+) .*\+ (?:FIXED|PLACED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                         " ".join(item))
        if match is None:
            if "UNPLACED" in item or "COVER" in item:
                continue
            fail("component %s: cannot read its placement" % item[0])
        name, master, x, y, orient = match.groups()
        layout["components"][name] = (master, int(x), int(y), orient)

    for item in statements(section(text, "PINS")):
        line = " ".join(item)
        net = re.search(r"\+ NET (\S+)", line)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;$", line)
        if net is None:
            fail("pin %s has no net" % item[0])
        if shapes and place:
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            boxes = [(layer, origin_x + int(x0), origin_y + int(y0), origin_x + int(x1), origin_y + int(y1))
                     for layer, x0, y0, x1, y1 in shapes]
            layout["pins"].setdefault(net.group(1), []).extend(boxes)

    wire = re.compile(r"(?:ROUTED|NEW) %s (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
                      % STRAP_LAYER)
    via = re.compile(r"(?:ROUTED|NEW) %s \d+(?: \+ SHAPE \S+)? \( -?\d+ -?\d+ \) [A-Za-z_]\S*" % STRAP_LAYER)
    for item in statements(section(text, "SPECIALNETS")):
        net = item[0]
        line = " ".join(item)
        strap_count = len(re.findall(r"(?:ROUTED|NEW) %s " % STRAP_LAYER, line))
        straps = []
        for width, x0, y0, x1, y1 in wire.findall(line):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 != x1:
                fail("net %s: %s wire from (%d %d) to (%d %d) is not vertical" % (net, STRAP_LAYER, x0, y0, x1, y1))
            straps.append((x0, min(y0, y1), max(y0, y1), int(width)))
        if len(straps) + len(via.findall(line)) != strap_count:
            fail("net %s: %d %s entries, of which only %d read as wires or vias"
                 % (net, strap_count, STRAP_LAYER, len(straps) + len(via.findall(line))))
        layout["straps"][net] = straps
    return layout


def pll_ring(layout, settings, lef_path):
    master = settings["pll_master"]
    lef = open(lef_path).read()
    size = re.search(r"MACRO %s\b.*?SIZE (\S+) BY (\S+) ;" % re.escape(master), lef, re.S)
    if size is None:
        fail("%s: no SIZE for %s" % (lef_path, master))
    width, height = (round(float(value) * layout["dbu"]) for value in size.groups())
    plls = [(x, y, orient) for master_name, x, y, orient in layout["components"].values() if master_name == master]
    if len(plls) != 1:
        fail("%d instances of %s, expected one" % (len(plls), master))
    x, y, orient = plls[0]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    ring = round(float(settings["pll_ring"]) * layout["dbu"])
    return (x - ring, y - ring, x + width + ring, y + height + ring)


def strap_pitch(settings):
    words = tcl_words(settings["m7_straps"])
    if "-pitch" not in words:
        fail("m7_straps gives no -pitch")
    return float(words[words.index("-pitch") + 1])


def pad_points(low, high, step):
    """Points every step from low to high, both ends included."""
    count = max(1, round((high - low) / step))
    return [low + (high - low) * index // count for index in range(count + 1)]


def core_sources(layout, settings, ring):
    dbu = layout["dbu"]
    die_x, die_y = layout["die"]
    pitch = round(float(settings["bump_pitch"]) * dbu)
    half_pad = round(float(settings["bump_pad"]) * dbu / 2)
    step = round(float(settings["bump_point_step"]) * dbu)
    offsets = tcl_words(settings["bump_offsets"])
    if len(offsets) % 2:
        fail("bump_offsets is not a list of net and offset pairs")

    sources = {}
    for net, offset in zip(offsets[0::2], offsets[1::2]):
        offset_x, offset_y = (round(float(value) * dbu) for value in offset.split())
        straps = layout["straps"].get(net)
        if not straps:
            fail("net %s has no %s straps" % (net, STRAP_LAYER))
        points = []
        bumps = 0
        dropped = 0
        for x in range(offset_x, die_x, pitch):
            for y in range(offset_y, die_y, pitch):
                if ring[0] <= x <= ring[2] and ring[1] <= y <= ring[3]:
                    dropped += 1
                    continue
                fed = 0
                for strap_x, y0, y1, _ in straps:
                    if abs(strap_x - x) > half_pad or y1 < y - half_pad or y0 > y + half_pad:
                        continue
                    low, high = max(y0, y - half_pad), min(y1, y + half_pad)
                    points.extend((strap_x, point_y) for point_y in pad_points(low, high, step))
                    fed += 1
                if not fed:
                    fail("%s bump at (%.3f %.3f) has no %s strap of its net under its pad"
                         % (net, x / dbu, y / dbu, STRAP_LAYER))
                bumps += 1
        sources[net] = sorted(set(points))
        print("%s: %d bumps, %d on the PLL ring left out, %d points" % (net, bumps, dropped, len(sources[net])),
              file=sys.stderr)
    return sources


def pll_sources(layout, settings):
    """Each PLL bump is one pin shape on the south end of each finger of its strap."""
    dbu = layout["dbu"]
    length = round(float(settings["pll_bump_length"]) * dbu)
    step = round(float(settings["bump_point_step"]) * dbu)
    sources = {}
    for net in tcl_words(settings["pll_bump_nets"]):
        pins = sorted(box for box in layout["pins"].get(net, []) if box[0] == STRAP_LAYER)
        if not pins:
            fail("net %s has no %s pin, expected its bump" % (net, STRAP_LAYER))
        points = []
        for _, x0, y0, x1, y1 in pins:
            if y1 - y0 != length:
                fail("net %s: bump shape at x %.3f is %.3f um long, the plan says %.3f"
                     % (net, (x0 + x1) / 2 / dbu, (y1 - y0) / dbu, length / dbu))
            straps = [strap for strap in layout["straps"].get(net, [])
                      if strap[1] == y0 and abs(strap[0] - (x0 + x1) // 2) <= 1 and abs(strap[3] - (x1 - x0)) <= 1]
            if len(straps) != 1:
                fail("net %s: bump shape at (%.3f %.3f) is not at the south end of a strap finger as wide"
                     % (net, (x0 + x1) / 2 / dbu, y0 / dbu))
            points.extend((x, y) for x in pad_points(x0, x1, step) for y in pad_points(y0, y1, step))
        if len({(y0, y1) for _, _, y0, _, y1 in pins}) != 1:
            fail("net %s: the bump's shapes do not start and end together" % net)
        sources[net] = sorted(set(points))
        print("%s: bump of %d shapes, %d points" % (net, len(pins), len(sources[net])), file=sys.stderr)
    return sources


if len(sys.argv) != 4:
    fail(__doc__.strip())
layout_path, settings_path, lef_path = sys.argv[1:]
layout = read_def(layout_path)
settings = read_settings(settings_path)
ring = pll_ring(layout, settings, lef_path)
sources = core_sources(layout, settings, ring)
sources.update(pll_sources(layout, settings))

dbu = layout["dbu"]
print("# Generated by scripts/bump_sources.py from the routed top DEF and the bump")
print("# plan in %s; do not edit." % settings_path)
print("[power]")
for net, points in sources.items():
    items = ", ".join('["%s", %.3f, %.3f]' % (STRAP_LAYER, x / dbu, y / dbu) for x, y in points)
    print("sources.%s = [%s]" % (net, items))
