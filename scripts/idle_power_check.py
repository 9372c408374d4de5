#!/usr/bin/env python3
"""Windows of the workload run and the idle-power verdict."""

import argparse
import json
import re
import sys

FIGURES = ("load_start_ns", "load_end_ns", "traffic_end_ns", "idle_start_ns", "idle_end_ns")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
COMPONENTS = ("internal", "switching", "leakage", "total")


class Unreadable(Exception):
    pass


def read_figures(path):
    figures = {}
    verdicts = []
    errors = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("FIGURE "):
                fields = line.split()
                if len(fields) != 3:
                    raise Unreadable(f"{path}: figure line not understood: {line}")
                try:
                    figures[fields[1]] = float(fields[2])
                except ValueError:
                    raise Unreadable(f"{path}: figure line not understood: {line}")
            elif line.startswith("BENCH "):
                verdicts.append(line)
            elif line.startswith("ERROR"):
                errors.append(line)
    return figures, verdicts, errors


def edge(text, figures, period_ns):
    """A window edge such as load_end_ns-2000: a figure plus whole core cycles."""
    match = re.fullmatch(r"([a-z_]+)([+-]\d+)?", text)
    if not match:
        raise Unreadable(f"window edge not understood: {text}")
    name, cycles = match.group(1), int(match.group(2) or 0)
    if name not in figures:
        raise Unreadable(f"figure {name} is missing from the workload run")
    return figures[name] + cycles * period_ns


def plan_windows(args):
    figures, verdicts, errors = read_figures(args.log)
    if verdicts[-1:] != ["BENCH PASS"] or errors:
        raise Unreadable(f"{args.log}: the gate-level workload run did not pass")
    lines = []
    for spec in args.window:
        name, _, span = spec.partition("=")
        start, _, end = span.partition(":")
        start_ns = edge(start, figures, args.period_ns)
        end_ns = edge(end, figures, args.period_ns)
        if not end_ns > start_ns:
            raise Unreadable(f"window {name} is empty: {spec}")
        lines.append(f"{name} {round(start_ns * 1000)} {round(end_ns * 1000)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_windows(path):
    windows = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise Unreadable(f"{path}: window line not understood: {line.strip()}")
            windows[fields[0]] = (int(fields[1]) / 1000, int(fields[2]) / 1000)
    for name in ("load", "idle"):
        if name not in windows:
            raise Unreadable(f"{path}: no {name} window")
    return windows


def read_activity(path):
    values = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = fields[1]
    needed = ("duration_ps", "saif_nets", "saif_missing", "saif_unparsed", "saif_instances", "spef_warnings",
              "drivers", "drivers_without_parasitics")
    for key in needed:
        if key not in values or not values[key].isdigit():
            raise Unreadable(f"{path}: no {key}")
    sources = {key[len("annotation_"):]: value for key, value in values.items() if key.startswith("annotation_")}
    if not sources or "unannotated" not in sources or any(not value.isdigit() for value in sources.values()):
        raise Unreadable(f"{path}: annotation counts not understood")
    values["unannotated"] = int(sources.pop("unannotated"))
    values["annotated"] = sum(int(value) for value in sources.values())
    return values


def read_power(path, macros_path):
    with open(path) as text:
        groups = json.load(text)
    with open(macros_path) as text:
        macros = json.load(text)
    for group in CELL_GROUPS + ("Macro", "Pad", "Total"):
        if group not in groups or any(not isinstance(groups[group].get(part), (int, float)) for part in COMPONENTS):
            raise Unreadable(f"{path}: group {group} not understood")
    if isinstance(macros, dict):
        macros = macros.get("instances", list(macros.values()))
    macro_total = 0.0
    for row in macros:
        if not isinstance(row, dict) or not isinstance(row.get("total"), (int, float)):
            raise Unreadable(f"{macros_path}: instance row not understood: {row}")
        macro_total += row["total"]
    cells = {part: sum(groups[group][part] for group in CELL_GROUPS) for part in COMPONENTS}
    return cells, groups, macro_total


def close(a, b, share=1e-3, floor=1e-9):
    return abs(a - b) <= max(share * max(abs(a), abs(b)), floor)


def check(args):
    results = []

    def verdict(name, passed, detail):
        results.append(("PASS" if passed else "FAIL", name, detail))

    figures, verdicts, errors = read_figures(args.plan)
    windows = read_windows(args.windows)
    cycle = args.period_ns
    verdict("bench", verdicts[-1:] == ["BENCH PASS"] and not errors,
            f"gate-level workload run: {verdicts[-1] if verdicts else 'no verdict'}, {len(errors)} errors")
    for name in FIGURES:
        if name not in figures:
            raise Unreadable(f"{args.plan}: figure {name} is missing")

    # the bench's own idle window, and the one measured
    bench_gap = (figures["idle_start_ns"] - figures["traffic_end_ns"]) / cycle
    verdict("bench_idle_start", abs(bench_gap - args.idle_after) < 1,
            f"the bench starts its idle window {bench_gap:.1f} cycles after traffic stops "
            f"({args.idle_after} required)")
    idle_start, idle_end = windows["idle"]
    gap = (idle_start - figures["traffic_end_ns"]) / cycle
    verdict("idle_window", abs(gap - args.idle_after) < 1 and idle_end <= figures["idle_end_ns"] + 1,
            f"{idle_start:.1f} to {idle_end:.1f} ns, starting {gap:.1f} cycles after traffic stops "
            f"at {figures['traffic_end_ns']:.1f} ns ({args.idle_after} required)")
    load_start, load_end = windows["load"]
    verdict("load_window", load_start >= figures["load_start_ns"] - 1 and load_end <= figures["load_end_ns"] + 1,
            f"{load_start:.1f} to {load_end:.1f} ns, within the sustained load from "
            f"{figures['load_start_ns']:.1f} to {figures['load_end_ns']:.1f} ns")

    power = {}
    for name in ("load", "idle"):
        start, end = windows[name]

        # the window's own run
        run_figures, run_verdicts, run_errors = read_figures(getattr(args, f"{name}_run"))
        with open(getattr(args, f"{name}_run")) as log:
            closed = re.findall(r"^POWER window closed at ([\d.]+) ns$", log.read(), re.M)
        same = all(abs(run_figures[key] - value) < 0.05 for key, value in figures.items() if key in run_figures)
        verdict(f"{name}_run", closed and abs(float(closed[-1]) - end) < 0.05 and not run_errors
                and not run_verdicts and same,
                f"closed at {closed[-1] if closed else 'no close'} ns, {len(run_errors)} errors, "
                f"figures {'match' if same else 'differ from'} the workload run")

        # activity
        activity = read_activity(getattr(args, f"{name}_activity"))
        duration_ns = int(activity["duration_ps"]) / 1000
        share = 100 * activity["annotated"] / (activity["annotated"] + activity["unannotated"])
        matched = all(int(activity[key]) == 0 for key in ("saif_missing", "saif_unparsed", "saif_instances"))
        verdict(f"{name}_activity", abs(duration_ns - (end - start)) < 0.002 and matched and share >= args.annotated,
                f"{duration_ns:.1f} ns of activity for a {end - start:.1f} ns window, {activity['saif_nets']} nets, "
                f"{activity['saif_missing']} unmatched, {activity['saif_unparsed']} unread lines, "
                f"{share:.2f}% of pins annotated ({args.annotated:g}% required)")
        bare = 100 * int(activity["drivers_without_parasitics"]) / int(activity["drivers"])
        verdict(f"{name}_parasitics", bare <= args.bare_drivers,
                f"{activity['drivers_without_parasitics']} of {activity['drivers']} drivers ({bare:.2f}%) without "
                f"parasitics ({args.bare_drivers:g}% allowed), {activity['spef_warnings']} SPEF warnings")

        # power
        cells, groups, macro_total = read_power(getattr(args, f"{name}_power"), getattr(args, f"{name}_macros"))
        consistent = (close(macro_total, groups["Macro"]["total"]) and groups["Pad"]["total"] == 0
                      and close(cells["total"] + groups["Macro"]["total"], groups["Total"]["total"]))
        verdict(f"{name}_power", consistent,
                f"{cells['total'] * 1e3:.3f} mW in standard cells, {groups['Macro']['total'] * 1e3:.3f} mW in macros "
                f"({macro_total * 1e3:.3f} mW by instance), {groups['Total']['total'] * 1e3:.3f} mW in all")
        power[name] = (start, end, cells)

    ratio = 100 * power["idle"][2]["total"] / power["load"][2]["total"]
    verdict("ratio", ratio <= args.limit, f"idle {ratio:.2f}% of load ({args.limit:g}% allowed)")

    lines = ["Standard-cell power of the routed subsystem, typical corner, macros excluded", ""]
    lines.append(f"{'window':8}{'from_ns':>10}{'to_ns':>10}{'cycles':>8}"
                 + "".join(f"{part + '_mw':>14}" for part in COMPONENTS))
    for name, (start, end, cells) in power.items():
        lines.append(f"{name:8}{start:10.1f}{end:10.1f}{(end - start) / cycle:8.0f}"
                     + "".join(f"{cells[part] * 1e3:14.4f}" for part in COMPONENTS))
    lines += ["", f"load_mw {power['load'][2]['total'] * 1e3:.4f}", f"idle_mw {power['idle'][2]['total'] * 1e3:.4f}",
              f"ratio_pct {ratio:.2f}", f"limit_pct {args.limit:g}", ""]
    lines += [f"{status} {name}: {detail}" for status, name, detail in results]
    failed = any(status == "FAIL" for status, _, _ in results)
    lines += ["", f"IDLE POWER {'FAIL' if failed else 'PASS'}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    windows = commands.add_parser("windows")
    windows.add_argument("--log", required=True)
    windows.add_argument("--period-ns", type=float, required=True)
    windows.add_argument("--window", action="append", required=True)
    windows.add_argument("--out", required=True)
    verdicts = commands.add_parser("check")
    verdicts.add_argument("--plan", required=True)
    verdicts.add_argument("--windows", required=True)
    verdicts.add_argument("--period-ns", type=float, required=True)
    verdicts.add_argument("--idle-after", type=int, required=True)
    verdicts.add_argument("--limit", type=float, required=True)
    verdicts.add_argument("--annotated", type=float, required=True)
    verdicts.add_argument("--bare-drivers", type=float, required=True)
    for name in ("load", "idle"):
        for part in ("run", "activity", "power", "macros"):
            verdicts.add_argument(f"--{name}-{part}", required=True)
    verdicts.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "windows":
            plan_windows(args)
            return 0
        return check(args)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL unreadable: {error}")
        if args.command == "check":
            with open(args.out, "w") as out:
                out.write(f"FAIL unreadable: {error}\n\nIDLE POWER FAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
