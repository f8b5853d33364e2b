#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scale_rules.py
# OpenRCX rules copy with chosen layers' capacitance scaled
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("output")
parser.add_argument("--layers", default="2,3,4,5")
parser.add_argument("--factor", type=float, required=True)
arguments = parser.parse_args()
layers = {int(layer) for layer in arguments.layers.split(",")}

# Rows of a distance table hold distance, coupling capacitance, fringe
# capacitance and resistance. Only the two capacitances of the tables
# under a scaled metal change; its resistance tables stay as they are.
heading = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
scaled = {layer: 0 for layer in layers}
metal, kind = None, None
lines = []
for line in open(arguments.rules):
    words = line.split()
    match = heading.match(line)
    if match:
        metal, kind = int(match.group(1)), match.group(2)
    elif line.startswith("END DIST"):
        pass
    elif metal in layers and kind != "RESOVER" and len(words) == 4 and not line.startswith(("DIST", "WIDTH")):
        distance, coupling, fringe, resistance = words
        line = f"{distance} {float(coupling) * arguments.factor:g} {float(fringe) * arguments.factor:g} {resistance}\n"
        scaled[metal] += 1
    lines.append(line)

missing = [layer for layer, count in scaled.items() if count == 0]
if missing:
    sys.exit(f"no capacitance table found for metal {missing} in {arguments.rules}")
with open(arguments.output, "w") as stream:
    stream.writelines(lines)
print(" ".join(f"M{layer}:{count}" for layer, count in sorted(scaled.items())), "rows scaled by", arguments.factor)
