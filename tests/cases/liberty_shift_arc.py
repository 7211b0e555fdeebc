#!/usr/bin/env python3
# Deliberate test bug: copies an arc table from scripts/liberty_arcs.py extract
# with the slow setup arc of st0_valid, rising, 2 ps later
import sys

ARC = "slow,st0_valid,clk,setup_rising,,rise,"

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
shifted = []
found = 0
for line in lines:
    if line.startswith(ARC):
        fields = line.rstrip("\n").split(",")
        fields[7] = f"{float(fields[7]) + 2.0:.2f}"
        fields[8] = f"{float(fields[8]) + 2.0:.2f}"
        line = ",".join(fields) + "\n"
        found += 1
    shifted.append(line)
if found != 1:
    sys.exit(f"{source} holds {found} rows of the arc {ARC.rstrip(',')}, expected one")
open(target, "w").write("".join(shifted))
