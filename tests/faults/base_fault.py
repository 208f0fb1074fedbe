#!/usr/bin/env python3
"""Move one standard cell of a DEF by one site"""
import re
import sys

SITE = 54

path = sys.argv[1]
lines = open(path).read().split("\n")
inside = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = re.match(r"^(\s*-\s+(\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", line)
    if inside and match and not match.group(3).startswith(("FILLER", "TAPCELL")):
        lines[index] = f"{match.group(1)}{int(match.group(4)) + SITE}{match.group(5)}"
        open(path, "w").write("\n".join(lines))
        print(f"base fault: {match.group(2)} ({match.group(3)}) moved one site east in {path}")
        sys.exit(0)
print(f"base fault: no placed standard cell in {path}")
sys.exit(1)
