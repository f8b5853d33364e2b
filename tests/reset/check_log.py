#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_log.py
# Verdict of a four-state reset run from its log
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"check_log: no log {path}")
        return 2
    lines = path.read_text().splitlines()

    reset_end = None
    for line in lines:
        match = re.fullmatch(r"reset_check: core reset ends at (\d+) ps", line)
        if match:
            reset_end = int(match.group(1))
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) reset_check", line)]
    broken = [line for line in lines if re.search(r"VVP ERROR|FATAL|Unable to|syntax error", line)]
    if reset_end is None or not any(line.startswith("PASS reset_check") or
                                    line.startswith("FAIL reset_check: ") for line in verdicts):
        print(f"check_log: {path} has no verdict or no reset end: the run did not finish")
        return 2
    if broken:
        print("\n".join(broken[:5]))
        print(f"check_log: the simulator reports an error in {path}")
        return 2

    # Design assertions while the core reset is still unknown or asserted
    # are noted, later ones fail.
    early = []
    late = []
    for number, line in enumerate(lines):
        if not line.startswith("ERROR:"):
            continue
        time = None
        if number + 1 < len(lines):
            match = re.search(r"Time: (\d+)", lines[number + 1])
            if match:
                time = int(match.group(1))
        if time is None:
            print(f"check_log: {path}:{number + 1}: assertion without a time")
            return 2
        (early if time < reset_end else late).append(f"{line.strip()} at {time} ps")

    start = next(index for index, line in enumerate(lines) if line.startswith("Control "))
    print("\n".join(line for line in lines[start:] if not line.startswith("ERROR:")
                    and "$finish" not in line))
    if early:
        print(f"note: {len(early)} design assertions fired before the core reset ended "
              f"at {reset_end} ps, the first: {early[0]}")
    for entry in late[:5]:
        print(f"FAIL: design assertion after the core reset: {entry}")

    passed = any(line.startswith("PASS reset_check") for line in verdicts) and not late
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
