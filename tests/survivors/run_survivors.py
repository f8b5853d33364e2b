#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_survivors.py
# Sign-off survivors applied and run against their tests
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT           = Path(__file__).resolve().parents[2]
COLUMNS        = ("id", "file", "line", "original", "replacement", "target", "build")
VERDICT        = re.compile(r"\bFAIL\b")
MAKE_VARIABLES = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")


class TableError(Exception):
    pass


def read_table(path):
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = re.split(r"\t+", text.strip("\t"))
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.-]*", row["id"]):
            raise TableError(f"{path}:{number}: id {row['id']!r} is not a folder name")
        if not row["line"].isdigit() or int(row["line"]) < 1:
            raise TableError(f"{path}:{number}: line {row['line']!r} is not a line number")
        row["line"] = int(row["line"])
        if any(r["id"] == row["id"] for r in rows):
            raise TableError(f"{path}:{number}: id {row['id']} is used twice")
        rows.append(row)
    return rows


def source_files():
    # Files not yet added are taken too, so that a test still in the
    # working tree runs with the Makefile that includes it.
    listing = subprocess.run(
        ["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
        cwd=ROOT, check=True, capture_output=True).stdout
    return sorted({name for name in listing.decode().split("\0") if name})


def copy_tree(files, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for name in files:
        source = ROOT / name
        if not source.exists() and not source.is_symlink():
            continue
        destination = folder / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            destination.symlink_to(os.readlink(source))
        else:
            shutil.copy2(source, destination)


def apply_mutant(row, folder):
    path = folder / row["file"]
    if not path.is_file():
        return f"{row['file']} is not in the tree"
    lines = path.read_text().splitlines(keepends=True)
    if row["line"] > len(lines):
        return f"{row['file']} has {len(lines)} lines"
    line = lines[row["line"] - 1]
    found = line.count(row["original"])
    if found != 1:
        return f"original text found {found} times on line {row['line']}"
    lines[row["line"] - 1] = line.replace(row["original"], row["replacement"])
    path.write_text("".join(lines))
    return None


def run_make(folder, goal, log, timeout):
    # A calling make's flags would carry its overrides and job server into
    # the copy, so the copy's make starts without them.
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_VARIABLES}
    log.write(f"=== make -C {folder} {goal}\n")
    log.flush()
    process = subprocess.Popen(["make", "-C", str(folder), goal], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, env=environment, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # make's children are in its session, so the whole group is ended.
        os.killpg(process.pid, signal.SIGTERM)
        try:
            output, _ = process.communicate(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
        log.write(output.decode(errors="replace"))
        log.write(f"=== time-out after {timeout} s\n")
        return None, ""
    text = output.decode(errors="replace")
    log.write(text)
    log.write(f"=== exit {process.returncode}\n")
    return process.returncode, text


def run_row(row, files, out, timeout):
    folder = out / row["id"]
    with open(out / f"{row['id']}.log", "w") as log:
        copy_tree(files, folder)
        problem = apply_mutant(row, folder)
        if problem:
            log.write(f"=== {problem}\n")
            return "ERROR", problem

        # Build first: a mutant that does not compile is an error, not a catch
        if row["build"] != "-":
            status, _ = run_make(folder, row["build"], log, timeout)
            if status is None:
                return "ERROR", f"build time-out after {timeout} s"
            if status != 0:
                return "ERROR", f"build of {row['build']} failed"

        status, text = run_make(folder, row["target"], log, timeout)
        if status is None:
            return "ERROR", f"time-out after {timeout} s"
        if status == 0:
            return "SURVIVED", f"{row['target']} passes"
        failures = [line for line in text.splitlines() if VERDICT.search(line)]
        if not failures:
            return "ERROR", f"{row['target']} stopped with no test verdict"
        return "CAUGHT", failures[0].strip()


def main():
    parser = argparse.ArgumentParser(description="Apply each survivor to a copy of the tree and run its test.")
    parser.add_argument("--table", type=Path, default=ROOT / "tests/survivors/survivors.tsv")
    parser.add_argument("--out", type=Path, default=ROOT / "build/survivors")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each make step")
    parser.add_argument("--only", action="append", default=[], help="row id, may be repeated")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, TableError) as error:
        print(f"survivors: {error}")
        return 2
    if args.only:
        unknown = sorted(set(args.only) - {row["id"] for row in rows})
        if unknown:
            print(f"survivors: no row {', '.join(unknown)} in {args.table}")
            return 2
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print(f"survivors: no rows in {args.table}")
        return 2

    out = args.out if args.out.is_absolute() else Path.cwd() / args.out
    out.mkdir(parents=True, exist_ok=True)
    files = source_files()

    # One mutant at a time
    counts = {"CAUGHT": 0, "SURVIVED": 0, "ERROR": 0}
    id_width = max(len(row["id"]) for row in rows)
    place_width = max(len(f"{row['file']}:{row['line']}") for row in rows)
    target_width = max(len(row["target"]) for row in rows)
    started = time.monotonic()
    for row in rows:
        row_started = time.monotonic()
        status, detail = run_row(row, files, out, args.timeout)
        counts[status] += 1
        seconds = time.monotonic() - row_started
        place = f"{row['file']}:{row['line']}"
        print(f"{row['id']:<{id_width}}  {status:<8}  {place:<{place_width}}  {row['target']:<{target_width}}"
              f"  {seconds:4.0f} s  {detail}", flush=True)

    rows_text = f"{len(rows)} row" + ("" if len(rows) == 1 else "s")
    print(f"survivors: {rows_text}, {counts['CAUGHT']} caught, {counts['SURVIVED']} survived,"
          f" {counts['ERROR']} errors, {time.monotonic() - started:.0f} s; logs in {out}")
    return 0 if counts["CAUGHT"] == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
