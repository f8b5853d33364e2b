#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_chains.py
# Chain lengths and parity from a scan shift trace
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import numpy as np

LANES = 4
TOP_FIRST_CHAIN = 16

# A match needs this many known output bits behind the chain's length.
MIN_WINDOW = 256

# Cycles shifted beyond the longest chain of the report
SHIFT_MARGIN = 512

UNKNOWN = 2


class CheckError(Exception):
    pass


def read_report(path):
    """Domain and length of every chain, in port order."""
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+)\s+(\d+(?:\s+\d+)*)\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains += [(match.group(1), int(length)) for length in match.group(2).split()]
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def expected_chains(level, lane_report, top_report):
    lane = read_report(lane_report)
    if level == "acq_lane":
        return [(f"{domain}", length) for domain, length in lane]

    if len(lane) * LANES != TOP_FIRST_CHAIN:
        raise CheckError(f"{lane_report} lists {len(lane)} chains, the top "
                         f"expects {TOP_FIRST_CHAIN // LANES} a lane")
    chains = [(f"lane {index} {domain}", length)
              for index in range(LANES) for domain, length in lane]
    return chains + read_report(top_report)


def read_trace(path, chain_count):
    if not path.is_file():
        raise CheckError(f"no trace {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")

    header = re.fullmatch(r"chains (\d+) cycles (\d+) seed (-?\d+)", lines[0])
    if not header:
        raise CheckError(f"{path}:1: cannot read header '{lines[0]}'")
    chains, cycles = int(header.group(1)), int(header.group(2))
    if chains != chain_count:
        raise CheckError(f"{path} has {chains} chains, the report {chain_count}")
    if len(lines) != cycles + 2 or lines[-1] != "end":
        raise CheckError(f"{path} has {len(lines) - 1} of {cycles + 1} lines: "
                         "the simulation did not finish")

    codes = {"0": 0, "1": 1, "x": UNKNOWN, "z": UNKNOWN, "X": UNKNOWN, "Z": UNKNOWN}
    inputs = np.zeros((cycles, chains), dtype=np.int8)
    outputs = np.zeros((cycles, chains), dtype=np.int8)
    pattern = re.compile(rf"(\d+) ([01]{{{chains}}}) ([01xzXZ]{{{chains}}})")
    for cycle, line in enumerate(lines[1:-1]):
        match = pattern.fullmatch(line)
        if not match or int(match.group(1)) != cycle:
            raise CheckError(f"{path}:{cycle + 2}: cannot read '{line}'")
        # Bit strings are written with the highest chain first
        inputs[cycle] = [int(bit) for bit in reversed(match.group(2))]
        outputs[cycle] = [codes[bit] for bit in reversed(match.group(3))]
    return inputs, outputs


def matches(inputs, output):
    """Every (length, parity) under which output repeats inputs."""
    cycles = len(output)
    found = []
    for length in range(1, cycles - MIN_WINDOW + 1):
        seen = output[length:]
        if (seen == UNKNOWN).any():
            continue
        sent = inputs[:cycles - length]
        parity = int(seen[0] ^ sent[0])
        if np.array_equal(seen, sent ^ parity):
            found.append((length, parity))
    return found


def check(level, expected, inputs, outputs):
    rows = []
    failures = 0
    for chain, (domain, length) in enumerate(expected):
        output = outputs[:, chain]
        found = matches(inputs[:, chain], output)
        parity = length % 2
        if len(found) == 1:
            measured, measured_parity = found[0]
            problems = []
            if measured != length:
                problems.append(f"length {measured}, report {length}")
            if measured_parity != parity:
                problems.append("parity differs")
            if not (output[:measured] == UNKNOWN).all():
                problems.append("output known before the pattern arrived")
            verdict = "pass" if not problems else "FAIL: " + ", ".join(problems)
            rows.append((chain, domain, length, parity, measured, measured_parity, verdict))
        else:
            if found:
                reason = f"{len(found)} lengths match"
            else:
                reason = "pattern not returned"
                for other in range(inputs.shape[1]):
                    if other != chain and matches(inputs[:, other], output):
                        reason += f", output follows chain {other}"
                        break
            rows.append((chain, domain, length, parity, "-", "-", "FAIL: " + reason))
        if rows[-1][-1] != "pass":
            failures += 1

    lines = [f"{'Chain':>5}  {'Domain':<16}  {'Report':>6}  {'Parity':>6}  "
             f"{'Measured':>8}  {'Parity':>6}  Verdict"]
    for chain, domain, length, parity, measured, measured_parity, verdict in rows:
        lines.append(f"{chain:>5}  {domain:<16}  {length:>6}  {parity:>6}  "
                     f"{measured:>8}  {measured_parity:>6}  {verdict}")
    passed = len(rows) - failures
    lines.append(f"scan shift {level}: {passed} of {len(rows)} chains pass")
    return "\n".join(lines), failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["cycles", "check"])
    parser.add_argument("--level", required=True, choices=["acq_lane", "dunker_acq"])
    parser.add_argument("--lane-report", type=Path, required=True)
    parser.add_argument("--top-report", type=Path)
    parser.add_argument("--trace", type=Path)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    try:
        if args.level == "dunker_acq" and args.top_report is None:
            raise CheckError("--top-report is needed for dunker_acq")
        expected = expected_chains(args.level, args.lane_report, args.top_report)
        if args.action == "cycles":
            print(max(length for _, length in expected) + SHIFT_MARGIN)
            return 0

        if args.trace is None:
            raise CheckError("--trace is needed")
        inputs, outputs = read_trace(args.trace, len(expected))
        longest = max(length for _, length in expected)
        if len(inputs) < longest + MIN_WINDOW:
            raise CheckError(f"{len(inputs)} cycles are too few for a chain of {longest}")
        text, passed = check(args.level, expected, inputs, outputs)
    except CheckError as error:
        print(f"check_chains: {error}", file=sys.stderr)
        return 2

    print(text)
    if args.output:
        args.output.write_text(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
