#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py
# Netlist copy with one scan input moved
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--index", type=int,
                        help="scan flop to break, in netlist order (default: the middle one)")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"break_chain: no netlist {args.netlist}")
    text = args.netlist.read_text()
    flops = list(INSTANCE.finditer(text))
    if not flops:
        sys.exit(f"break_chain: no scan flop in {args.netlist}")
    index = len(flops) // 2 if args.index is None else args.index
    flop = flops[index]

    # SI takes the flop's own D net, as a stitching slip would leave it, so
    # the chain behind it shifts functional data.
    pins = dict(PIN.findall(flop.group(3)))
    if "SI" not in pins or "D" not in pins or pins["SI"].strip() == pins["D"].strip():
        sys.exit(f"break_chain: {flop.group(2)} has no SI and D of its own")
    body = flop.group(3).replace(f".SI({pins['SI']})", f".SI({pins['D']})", 1)
    broken = text[:flop.start(3)] + body + text[flop.end(3):]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(broken)
    print(f"break_chain: {flop.group(2)} ({index} of {len(flops)}): "
          f"SI moved from {pins['SI'].strip()} to {pins['D'].strip()}")


if __name__ == "__main__":
    main()
