#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_proof.py
# One SymbiYosys task with its expected verdict
# ----------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

# The .sby files give each solver 600 s; this stops a hung run a little
# later and counts it as undecided.
LIMIT = 660


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sby", type=Path)
    parser.add_argument("task")
    parser.add_argument("--build", type=Path, default=Path("build/proofs"))
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--expect", default="pass",
                        help="pass, or fail=ASSERTION for a bad input that must fail there")
    args = parser.parse_args()

    name = f"{args.sby.stem} {args.task}"
    prefix = args.build / args.sby.stem
    log = args.build / f"{args.sby.stem}_{args.task}.log"
    args.build.mkdir(parents=True, exist_ok=True)

    # sby runs in a session of its own, so that a stop takes its solvers
    start = time.monotonic()
    run = subprocess.Popen(["sby", "-f", "-j", "1", "--prefix", str(prefix), str(args.sby), args.task],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                           start_new_session=True)
    try:
        output, _ = run.communicate(timeout=args.limit)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        output, _ = run.communicate()
        output += f"\nstopped after {args.limit} s\n"
    seconds = time.monotonic() - start
    log.write_text(output)

    done = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    status = done[-1] if done else "NO ANSWER"
    failed = sorted(set(re.findall(r"failed assertion \S*?\.\\?(?:g_\w+\.)?(\w+) at", output)))
    where = f", {seconds:.0f} s, log {log}"

    if status in ("TIMEOUT", "UNKNOWN", "NO ANSWER", "ERROR"):
        verdict = "undecided" if status != "ERROR" else "could not run"
        print(f"PROOF {name}: FAIL, {verdict} ({status}){where}")
        sys.exit(1)

    if args.expect == "pass":
        if status == "PASS":
            print(f"PROOF {name}: PASS{where}")
            return
        print(f"PROOF {name}: FAIL, assertion {', '.join(failed) or '?'} fails{where}")
        sys.exit(1)

    wanted = args.expect.removeprefix("fail=")
    if status == "FAIL" and wanted in failed:
        print(f"FAULT {name}: caught, {wanted} fails{where}")
        return
    if status == "PASS":
        print(f"FAULT {name}: MISSED, the proof passed{where}")
    else:
        print(f"FAULT {name}: MISSED, {', '.join(failed) or 'no assertion'} fails, not {wanted}{where}")
    sys.exit(1)


if __name__ == "__main__":
    main()
