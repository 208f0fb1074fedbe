#!/usr/bin/env python3
"""Rewire one gate outside the changed registers' cones in a netlist copy"""
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()

# The first two-input NAND of the synthesized logic takes its B net at A too
pattern = re.compile(r"(NAND2x1_ASAP7_75t_[LR]+ (_\d+_) \(\.A\()([^)]*)(\),\s*\.B\()([^)]*)(\))")
match = pattern.search(text)
if not match:
    sys.exit(f"cone fault: no two-input NAND in {path}")
damaged = text[:match.start()] + match.group(1) + match.group(5) + match.group(4) + match.group(5) + match.group(6) + text[match.end():]
with open(path + ".fault", "w") as handle:
    handle.write(damaged)
os.replace(path + ".fault", path)
print(f"cone fault: {match.group(2)} input A moved from {match.group(3)} to {match.group(5)} in {path}")
