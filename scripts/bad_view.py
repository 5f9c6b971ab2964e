#!/usr/bin/env python3
# Damaged copy of a timing view, for showing that the view checks fail

import re
import sys

SHIFT_NS = -0.2

source, target = sys.argv[1:3]
lines = []
inside = False
for line in open(source):
    if re.match(r"\s*cell_(rise|fall)\(", line):
        inside = True
    elif inside and "}" in line:
        inside = False
    if inside and ("values(" in line or line.lstrip().startswith('"')):
        line = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_NS:.5f}", line)
    lines.append(line)
open(target, "w").writelines(lines)
print(f"bad_view: wrote {target}, every delay arc of {source} {-SHIFT_NS * 1000:.0f} ps faster")
