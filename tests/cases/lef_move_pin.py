#!/usr/bin/env python3
"""Deliberate test bug: copies an abstract with the first RECT of one signal
pin moved up by 0.1 um."""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
match = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^(\s*RECT)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;",
                  text, re.S | re.M)
if not match:
    sys.exit(f"no RECT of pin {pin} in {source}")
x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
moved = f"{match.group(1)} {x0:.3f} {y0 + 0.1:.3f} {x1:.3f} {y1 + 0.1:.3f} ;"
start, end = match.span()
line_start = text.rfind("\n", 0, end) + 1
open(target, "w").write(text[:line_start] + moved + text[end:])
