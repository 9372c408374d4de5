#!/usr/bin/env python3
"""Manifest of the hand-off folder: commit, each file's sha256 and what checks it."""

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys

# first match wins
CHECKS = [
    ("gds/rack_top.gds", "make handoff-check: one top cell, the slice merged at every copy, rack_pll an empty reference"),
    ("lef/rack_top.lef", "make handoff-check: trial top links every port to a LEF pin at every corner, "
                         "and the PLL and its ring are blocked on every routing layer"),
    ("lef/rack_pll.lef", "same bytes as ip/rack_pll/rack_pll.lef, which every top layout stage reads"),
    ("lib/rack_top_*.lib", "make handoff-check: trial top of that corner links every port to a Liberty pin "
                           "and report_checks runs on it"),
    ("lib/rack_pll_*.lib", "same bytes as ip/rack_pll; read by the flat timing of make handoff-check"),
    ("netlist/rack_top.v", "make handoff-check: links with the cell, register file and PLL Liberty, and gives "
                           "the worst setup, hold and port-path slacks of make flat-timing within 1 ps in func "
                           "and shift at SS, TT and FF"),
    ("spef/spef_paths.txt", "make handoff-check: every slice copy of the netlist is named, and each is read"),
    ("spef/*.spef", "make handoff-check: every driver with loads annotated at its corner"),
    ("sdc/rack_top.*.sdc", "written by flow/resolve_sdc.tcl from constraints/ and the top's final layout at "
                           "its corner; read by the flat timing of that mode and corner in make handoff-check"),
    ("budgets/rack_slice.*.sdc", "written by flow/resolve_sdc.tcl from constraints/, which the slice's layout "
                                 "reads, and the slice's final layout at its corner; make handoff-check times "
                                 "the slice from the hand-off netlist and slice SPEF with it and with the "
                                 "slice's own constraints, and gets the same worst setup, hold and port-path "
                                 "slacks within 1 ps; budgets tabled in doc/interface.rst"),
]


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=normal")
    lines = ["Nailsea-RACK hand-off views", "",
             f"commit {commit}",
             "tree clean" if not changed else
             f"tree not clean: {len(changed.splitlines())} files changed or untracked at build time", ""]

    files = sorted(os.path.relpath(os.path.join(root, name), args.folder)
                   for root, _, names in os.walk(args.folder) for name in names)
    files = [name for name in files if os.path.join(args.folder, name) != args.out]
    checks = []
    unchecked = []
    lines.append("sha256 (sha256sum -c reads these lines from the folder)")
    for name in files:
        digest = hashlib.sha256()
        with open(os.path.join(args.folder, name), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
        check = next((text for pattern, text in CHECKS if fnmatch.fnmatch(name, pattern)), None)
        if check is None:
            unchecked.append(name)
        checks += [name, f"    {check}"]
    if unchecked:
        sys.exit(f"handoff_manifest: no check known for {' '.join(unchecked)}")
    lines += ["", "checked with"] + checks

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {args.out}, {len(files)} files")


if __name__ == "__main__":
    main()
