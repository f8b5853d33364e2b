#!/usr/bin/env python3
# ----------------------------------------------------------------------
# plant_spef.py
# SPEF copy with one net's capacitance multiplied
# ----------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--net", required=True)
parser.add_argument("--factor", type=float, required=True)
arguments = parser.parse_args()

# Ground rows are 'index node farads', coupling rows 'index node node
# farads'; both are scaled, and so is the net's total.
lines, inside, section, scaled = [], False, None, 0
for line in open(arguments.spef):
    words = line.split()
    if words[:1] == ["*D_NET"]:
        inside = words[1] == arguments.net
        if inside:
            line = f"*D_NET {words[1]} {float(words[2]) * arguments.factor:g}\n"
    elif inside and words[:1] == ["*END"]:
        inside = False
    elif inside and words[:1] and words[0].startswith("*"):
        section = words[0]
    elif inside and section == "*CAP" and len(words) in (3, 4):
        words[-1] = f"{float(words[-1]) * arguments.factor:g}"
        line = " ".join(words) + "\n"
        scaled += 1
    lines.append(line)

if scaled == 0:
    sys.exit(f"no capacitance of net {arguments.net} in {arguments.spef}")
with open(arguments.output, "w") as stream:
    stream.writelines(lines)
print(f"{arguments.net}: {scaled} capacitances multiplied by {arguments.factor:g}")
