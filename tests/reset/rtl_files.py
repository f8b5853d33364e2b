#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rtl_files.py
# RTL file list of design.json, in order
# ----------------------------------------------------------------------

import argparse
import fnmatch
import glob
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--without", action="append", default=[],
                        help="leave out files that match this pattern")
    parser.add_argument("--replace", action="append", default=[],
                        help="ORIGINAL=COPY, read COPY in place of ORIGINAL")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(pattern))
        if not matched:
            sys.exit(f"rtl_files: {pattern} in {args.design} matches no file")
        files += [path for path in matched if path not in files]

    replacements = dict(entry.split("=", 1) for entry in args.replace)
    for original in replacements:
        if original not in files:
            sys.exit(f"rtl_files: {original} is not in {args.design}")
    files = [replacements.get(path, path) for path in files
             if not any(fnmatch.fnmatch(path, pattern) for pattern in args.without)]
    print(" ".join(files))


if __name__ == "__main__":
    main()
