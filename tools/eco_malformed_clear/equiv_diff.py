#!/usr/bin/env python3
"""Registers at which an eqcheck report finds the designs differ: equiv_diff.py REPORT PATTERN..

Passes only when the check ended not equivalent, every failing register it
names matches one of the patterns, and none of them is undecided.
"""
import fnmatch
import json
import sys

report_path, patterns = sys.argv[1], sys.argv[2:]
report = json.load(open(report_path))
verdict = report.get("verdict")
diagnosis = report.get("diagnosis") or {}
failing = [entry.get("candidate", "") for entry in diagnosis.get("failing", [])]
undecided = diagnosis.get("undecided")
print(f"verdict {verdict}")
print(f"failing_registers {len(failing)}")
print(f"undecided_registers {undecided}")
for name in failing:
    print(f"failing {name}")
problems = []
if verdict != "NOT-EQUIVALENT":
    problems.append(f"verdict {verdict}, not NOT-EQUIVALENT")
if not failing:
    problems.append("no failing register listed")
if undecided != 0:
    problems.append(f"{undecided} registers undecided")
others = [name for name in failing if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
if others:
    problems.append(f"{len(others)} failing registers outside {patterns}, such as {others[0]}")
for problem in problems:
    print(f"equiv_diff: {problem}")
sys.exit(1 if problems else 0)
