#!/usr/bin/env python3
# Deliberate test bug: copies an arc table from scripts/liberty_arcs.py extract
# without the early FF clock-to-output arc of l2_req_valid, rising
import sys

ARC = "fast,l2_req_valid,clk,rising_edge,early,rise,"

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
kept = [line for line in lines if not line.startswith(ARC)]
if len(kept) != len(lines) - 1:
    sys.exit(f"{source} holds {len(lines) - len(kept)} rows of the arc {ARC.rstrip(',')}, expected one")
open(target, "w").write("".join(kept))
