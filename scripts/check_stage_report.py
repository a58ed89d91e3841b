#!/usr/bin/env python3
"""Stop the layout flow on what a routing or ECO stage leaves behind.

    check_stage_report.py route REPORT   the detailed routing stage's report
    check_stage_report.py eco REPORT     the ECO stage's report

The routing stage must leave no router violation, no antenna violation and no
wiring fault. The ECO stage must also leave no negative setup or hold slack,
no failing end and no slew, capacitance or fanout violation. Every line of
the report must be understood and every figure present, or the check fails.
"""
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"

# line pattern, figure names, and the stages whose report holds it
LINES = [
    (rf"needs (.+)", ["needs"], {"eco"}),
    (rf"margins setup {NUMBER} ps, hold {NUMBER} ps", ["setup margin", "hold margin"], {"eco"}),
    (rf"setup wns before {NUMBER} ps, after {NUMBER} ps", ["setup wns before", "setup wns after"], {"eco"}),
    (rf"hold wns before {NUMBER} ps, after {NUMBER} ps", ["hold wns before", "hold wns after"], {"eco"}),
    (rf"setup failing ends before (\d+), after (\d+)", ["setup ends before", "setup ends after"], {"eco"}),
    (rf"hold failing ends before (\d+), after (\d+)", ["hold ends before", "hold ends after"], {"eco"}),
    (rf"slew violations before (\d+), after (\d+)", ["slew before", "slew after"], {"eco"}),
    (rf"capacitance violations before (\d+), after (\d+)", ["capacitance before", "capacitance after"], {"eco"}),
    (rf"fanout violations before (\d+), after (\d+)", ["fanout before", "fanout after"], {"eco"}),
    (rf"cells before (\d+), after (\d+)", ["cells before", "cells after"], {"eco"}),
    (r"  (?:added|removed|moved|resized) \S+(?: to \S+)? (\d+)", None, {"eco"}),
    (r"nets routed again (\d+)", ["nets routed again"], {"eco"}),
    (r"router violations (\d+|not routed)", ["router violations"], {"route", "eco"}),
    (r"antenna violations (\d+)", ["antenna violations"], {"route", "eco"}),
    (r"wiring faults (\d+)", ["wiring faults"], {"route", "eco"}),
]

# figure, test, what a miss means
RULES = {
    "route": [
        ("router violations", lambda v: v == "0", "the router left violations"),
        ("antenna violations", lambda v: v == "0", "antenna violations remain"),
        ("wiring faults", lambda v: v == "0", "the wiring check found faults"),
    ],
    "eco": [
        ("setup wns after", lambda v: float(v) >= 0, "setup slack is negative after the repair"),
        ("hold wns after", lambda v: float(v) >= 0, "hold slack is negative after the repair"),
        ("setup ends after", lambda v: v == "0", "setup ends still fail"),
        ("hold ends after", lambda v: v == "0", "hold ends still fail"),
        ("slew after", lambda v: v == "0", "slew violations remain"),
        ("capacitance after", lambda v: v == "0", "capacitance violations remain"),
        ("fanout after", lambda v: v == "0", "fanout violations remain"),
        ("router violations", lambda v: v in ("0", "not routed"), "the router left violations"),
        ("antenna violations", lambda v: v == "0", "antenna violations remain"),
        ("wiring faults", lambda v: v == "0", "the wiring check found faults"),
    ],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in RULES:
        print("usage: check_stage_report.py route|eco REPORT")
        return 1
    kind, path = sys.argv[1], sys.argv[2]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"stage check: cannot read {path}: {error}")
        return 1

    figures = {}
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        for pattern, names, kinds in LINES:
            match = re.fullmatch(pattern, line)
            if match and kind in kinds:
                for name, value in zip(names or [], match.groups()):
                    if name in figures:
                        faults.append(f"line {number}: {name} given twice")
                    figures[name] = value
                break
        else:
            faults.append(f"line {number}: not understood: {line!r}")

    passed = 0
    for name, test, meaning in RULES[kind]:
        if name not in figures:
            faults.append(f"{name}: missing from the report")
        elif test(figures[name]):
            passed += 1
        else:
            faults.append(f"{name} {figures[name]}: {meaning}")

    for fault in faults:
        print(f"MISS  {kind}: {fault}")
    print(f"stage check {kind} ({path}): {passed} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
