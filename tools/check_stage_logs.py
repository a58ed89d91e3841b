#!/usr/bin/env python3
"""Fail when a layout stage log shows a constraint that matched nothing or an error."""
import pathlib
import re
import sys

# messages of the timer behind the layout tool
patterns = [
    re.compile(r"\[WARNING STA-\d+\] .* not found"),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
]

folder = pathlib.Path(sys.argv[1])
logs = sorted(folder.glob("*.log"))
if not logs:
    print(f"check_stage_logs: no logs in {folder}")
    sys.exit(1)

findings = []
for log in logs:
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if any(pattern.search(line) for pattern in patterns):
            findings.append(f"{log.name}:{number}: {line.strip()}")

for finding in findings:
    print(finding)
print(f"check_stage_logs: {len(logs)} logs, {len(findings)} findings")
sys.exit(1 if findings else 0)
