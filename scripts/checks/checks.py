#!/usr/bin/env python3
# ----------------------------------------------------------------------
# checks.py
# Runs and judges the project's own layout checks
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import functools
import csv
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "kit_update"))
import kit_update  # noqa: E402

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

SLACK_MIN_PS = 0.0
INSERTION_MAX_PS = 600.0
SKEW_MAX_PS = 100.0
LANE_PORT_MAX_PS = 340.0
LANE_INSIDE_MAX_PS = 210.0
SLVT_SHARE_MAX_PCT = 35.0
IR_DROP_MAX_PCT = 2.5
BANNED_INSTANCES_MAX = 0

# The routed lane must read the utilization that its outline was sized
# for, within the floorplan's window.
LANE_UTILIZATION_PCT = 54.0
LANE_UTILIZATION_WINDOW_PCT = 2.0

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LEVELS = ("acq_lane", "dunker_acq")
SCRIPTS = Path(__file__).resolve().parent
SESSION_TIMEOUT_S = int(os.environ.get("CHECK_TIMEOUT", "2400"))


class CannotRun(Exception):
    pass


def verdict(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return 0 if passed else 1


def not_run(name, reason, limit):
    print(f"{name}: cannot run: {reason}")
    return verdict(name, False, "no-figure", limit)


# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

def run_session(tool, script, out, variables):
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("result.tsv", "session.log"):
        (out / stale).unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_OUT=str(out), **variables)
    command = [tool, "-no_init", "-threads", "1", "-exit", str(script)]
    if tool == "sta":
        command.insert(1, "-no_splash")
    log = out / "session.log"
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{out.name}: timed out after {SESSION_TIMEOUT_S} s, see {log}")
    except FileNotFoundError:
        raise CannotRun(f"{tool} is not installed")
    if status != 0:
        raise CannotRun(f"{out.name}: {tool} exited with {status}: {last_error(log)}")
    return read_result(out)


def last_error(log):
    lines = [line.strip() for line in open(log, errors="replace") if re.match(r"\s*(\[ERROR|Error)", line)]
    return lines[-1] if lines else f"see {log}"


# result.tsv holds one figure a line: a key, optional qualifiers and a
# value, and ends with 'complete 1'.
def read_result(out):
    path = out / "result.tsv"
    if not path.exists():
        raise CannotRun(f"{out.name}: no {path.name}")
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[-1] != ["complete", "1"]:
        raise CannotRun(f"{out.name}: {path.name} is incomplete")
    figures = {}
    for row in rows[:-1]:
        if len(row) < 2:
            raise CannotRun(f"{out.name}: unreadable line {row!r}")
        try:
            value = float(row[-1])
        except ValueError:
            raise CannotRun(f"{out.name}: unreadable value in {row!r}")
        figures[tuple(row[:-1]) if len(row) > 2 else row[0]] = value
    return figures


def run_all(jobs, threads):
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {name: pool.submit(job) for name, job in jobs.items()}
        results, errors = {}, []
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except CannotRun as error:
                errors.append(str(error))
    if errors:
        raise CannotRun("; ".join(errors))
    return results


# ----------------------------------------------------------------------
# SPEF audit
# ----------------------------------------------------------------------

# OpenSTA reads an internal node 'NET:N' of a port net as pin N of an
# instance when a register has the port's name, and drops the node. Only
# that case is accepted: every other SPEF warning stops the check.
@functools.lru_cache(maxsize=None)
def spef_names(path):
    names, ports, section = {}, set(), None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                break
            elif section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and not re.match(r"\*[A-Z]", words[0]):
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
            else:
                section = None
    return names, ports


def audit_spef_warnings(log):
    dropped = 0
    pattern = re.compile(r"Warning \d+: (\S+\.spef) line \d+, pin (\S+):\d+ not found\.")
    for line in open(log, errors="replace"):
        if ".spef" not in line:
            continue
        match = pattern.search(line)
        if match:
            names, ports = spef_names(match.group(1))
            net = names.get(match.group(2), match.group(2)).replace("\\", "")
        if not match or net not in ports:
            raise CannotRun(f"unexpected SPEF message in {log}: {line.strip()}")
        dropped += 1
    return dropped


# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

def flat_timing(arguments):
    name, limit = "flat-timing", f">={SLACK_MIN_PS:g}ps"
    root = Path(arguments.out)

    def session(mode, corner):
        out = root / f"{mode}_{corner}"
        figures = run_session("sta", SCRIPTS / "flat_timing.tcl", out,
                              {"CHECK_MODE": mode, "CHECK_CORNER": corner, "LEVEL": "dunker_acq"})
        figures["dropped_nodes"] = audit_spef_warnings(out / "session.log")
        return figures

    jobs = {(mode, corner): (lambda m=mode, c=corner: session(m, c)) for mode in MODES for corner in CORNERS}
    try:
        results = run_all(jobs, arguments.threads)
    except CannotRun as error:
        return not_run(name, error, limit)

    print(f"{'mode':6} {'corner':6} {'setup wns':>10} {'setup tns':>12} {'fail':>6} {'hold wns':>10} {'hold tns':>12} {'fail':>6}")
    worst = None
    for (mode, corner), figures in results.items():
        print(f"{mode:6} {corner:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:12.1f} "
              f"{figures['setup_violators']:6.0f} {figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:12.1f} "
              f"{figures['hold_violators']:6.0f}")
        if figures["partial_drivers"]:
            print(f"  note: {figures['partial_drivers']:.0f} port nets partly annotated "
                  f"({figures['dropped_nodes']} SPEF nodes named like a register dropped)")
        for kind in ("setup", "hold"):
            slack = figures[f"{kind}_wns_ps"]
            if worst is None or slack < worst[0]:
                worst = (slack, kind, mode, corner)
    slack, kind, mode, corner = worst
    print(f"worst: {kind} in {mode} at {corner}; paths in {root}/{mode}_{corner}/{kind}_paths.txt")
    return verdict(name, slack >= SLACK_MIN_PS, f"worst_slack={slack:.1f}ps", limit)


# ----------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------

def clocks(arguments):
    name = "clocks"
    limit = (f"insertion<={INSERTION_MAX_PS:g}ps,skew<={SKEW_MAX_PS:g}ps,"
             f"port<={LANE_PORT_MAX_PS:g}ps,inside<={LANE_INSIDE_MAX_PS:g}ps")
    root = Path(arguments.out)

    def session(corner):
        figures = run_session("sta", SCRIPTS / "clocks.tcl", root / corner,
                              {"CHECK_CORNER": corner, "LEVEL": "dunker_acq"})
        audit_spef_warnings(root / corner / "session.log")
        return figures

    jobs = {corner: (lambda c=corner: session(c)) for corner in CORNERS}
    try:
        results = run_all(jobs, arguments.threads)
    except CannotRun as error:
        return not_run(name, error, limit)

    if os.environ.get("CHECK_CLOCK_TREE_BUILT") != "1":
        print("note: the inputs have no clock tree, so these are the delays of the untreed clock net")
    passed, summary = True, []
    for corner, figures in results.items():
        ports = {key[1]: value for key, value in figures.items() if isinstance(key, tuple) and key[0] == "port_ps"}
        inside = {key[1]: value for key, value in figures.items() if isinstance(key, tuple) and key[0] == "inside_ps"}
        if len(ports) != 4 or ports.keys() != inside.keys():
            return not_run(name, f"{corner}: expected four lane ports, found {sorted(ports)}", limit)
        print(f"{corner}: {figures['registers']:.0f} registers, insertion {figures['insertion_ps']:.1f} ps, "
              f"skew {figures['skew_ps']:.1f} ps")
        for lane in sorted(ports):
            print(f"  {lane}: port {ports[lane]:.1f} ps, inside {inside[lane]:.1f} ps")
        spread = max(ports.values()) - min(ports.values())
        print(f"  lane clock port spread {spread:.1f} ps (reported, not judged)")
        figures_ok = (figures["insertion_ps"] <= INSERTION_MAX_PS and figures["skew_ps"] <= SKEW_MAX_PS
                      and max(ports.values()) <= LANE_PORT_MAX_PS and max(inside.values()) <= LANE_INSIDE_MAX_PS)
        passed = passed and figures_ok
        summary.append(f"{corner}:insertion={figures['insertion_ps']:.1f}ps,skew={figures['skew_ps']:.1f}ps,"
                       f"port={max(ports.values()):.1f}ps,inside={max(inside.values()):.1f}ps")
    return verdict(name, passed, ";".join(summary), limit)


# ----------------------------------------------------------------------
# SLVT share and lane utilization
# ----------------------------------------------------------------------

def shares(arguments):
    name = "shares"
    low = LANE_UTILIZATION_PCT - LANE_UTILIZATION_WINDOW_PCT
    high = LANE_UTILIZATION_PCT + LANE_UTILIZATION_WINDOW_PCT
    limit = f"slvt<={SLVT_SHARE_MAX_PCT:g}%,lane_utilization={low:g}..{high:g}%"
    root = Path(arguments.out)
    databases = {"acq_lane": arguments.lane_odb, "dunker_acq": arguments.top_odb}
    jobs = {level: (lambda l=level: run_session("openroad", SCRIPTS / "shares.tcl", root / l,
                                                {"CHECK_ODB": databases[l], "LEVEL": l}))
            for level in LEVELS}
    try:
        results = run_all(jobs, arguments.threads)
    except CannotRun as error:
        return not_run(name, error, limit)

    passed, summary = True, []
    for level in LEVELS:
        figures = results[level]
        if figures["cells"] <= 0:
            return not_run(name, f"{level}: no standard cells counted", limit)
        share = 100.0 * figures["slvt_cells"] / figures["cells"]
        print(f"{level}: {figures['slvt_cells']:.0f} SLVT of {figures['cells']:.0f} cells, {share:.1f}%")
        passed = passed and share <= SLVT_SHARE_MAX_PCT
        summary.append(f"{level}_slvt={share:.1f}%")
    lane = results["acq_lane"]
    core = lane["core_area_um2"]
    utilization = 100.0 * (lane["cell_area_um2"] + lane["tap_area_um2"] + lane["macro_area_um2"]) / core
    standard = 100.0 * (lane["cell_area_um2"] + lane["tap_area_um2"]) / (core - lane["macro_area_um2"])
    print(f"acq_lane: utilization {utilization:.1f}% (cells, taps and macros over the core), "
          f"{standard:.1f}% of the core outside the macros (reported, not judged)")
    passed = passed and low <= utilization <= high
    summary.append(f"lane_utilization={utilization:.1f}%")
    return verdict(name, passed, ",".join(summary), limit)


# ----------------------------------------------------------------------
# Static IR drop of the two levels
# ----------------------------------------------------------------------

def ir(arguments):
    name, limit = "ir", f"<={IR_DROP_MAX_PCT:g}%"
    drops = {}
    for level, path in (("acq_lane", arguments.lane_report), ("dunker_acq", arguments.top_report)):
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            return not_run(name, f"{level}: {error}", limit)
        if report.get("top") != level:
            return not_run(name, f"{path} is a report of {report.get('top')!r}, not {level}", limit)
        value = report.get("figures", {}).get("ir_drop_pct")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            return not_run(name, f"{path} has no figure ir_drop_pct", limit)
        drops[level] = float(value)
        print(f"{level}: worst static drop {value:.3f}% of the supply ({path})")

    # Each level's figure is its worst supply net, so the sum bounds the
    # drop of every rail from the top's feed to a lane cell.
    total = sum(drops.values())
    return verdict(name, total <= IR_DROP_MAX_PCT, f"sum={total:.3f}%", limit)


# ----------------------------------------------------------------------
# Static IR drop of the top's own cells
# ----------------------------------------------------------------------

# The sign-off drop analysis of the top draws each hardened lane's whole
# current at one node of the top's grid, and its worst node is a lane's.
# This check stands in for the top's share: it reads the same run's node
# voltages, leaves out the nodes of the named block instances, and judges
# the top's own cells against the top's 1.7% and, added to the lane's own
# figure, against the 2.5% a rail.
IR_TOP_SHARE_PCT = 1.7


def ir_cells(arguments):
    name, limit = "ir-cells", f"top<={IR_TOP_SHARE_PCT:g}%,sum<={IR_DROP_MAX_PCT:g}%"
    try:
        with open(arguments.lane_report) as stream:
            lane = json.load(stream)
    except (OSError, ValueError) as error:
        return not_run(name, f"acq_lane: {error}", limit)
    lane_drop = lane.get("figures", {}).get("ir_drop_pct") if lane.get("top") == "acq_lane" else None
    if not isinstance(lane_drop, (int, float)) or isinstance(lane_drop, bool):
        return not_run(name, f"{arguments.lane_report} has no acq_lane figure ir_drop_pct", limit)
    blocks = [b for b in (arguments.blocks or "").split(",") if b]
    if not blocks:
        return not_run(name, "no block instances named", limit)
    supply = arguments.supply
    worst = {}
    for net in ("VDD", "VSS"):
        path = Path(arguments.ir_dir) / f"{net}.voltage.csv"
        try:
            with open(path, newline="") as stream:
                rows = list(csv.DictReader(stream))
        except OSError as error:
            return not_run(name, f"{net}: {error}", limit)
        cells, blocked = 0, 0
        best = None
        for row in rows:
            try:
                instance, volts = row["Instance"], float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                return not_run(name, f"{path}: unread row {row}", limit)
            if instance in blocks:
                blocked += 1
                continue
            drop = (supply - volts) if net == "VDD" else volts
            cells += 1
            if best is None or drop > best[0]:
                best = (drop, instance, row.get("X location"), row.get("Y location"))
        if cells == 0 or blocked == 0:
            return not_run(name, f"{path}: {cells} cell nodes, {blocked} block nodes", limit)
        pct = 100.0 * best[0] / supply
        worst[net] = pct
        print(f"dunker_acq {net}: worst own-cell drop {best[0] * 1000:.1f} mV ({pct:.3f}%) at {best[1]} "
              f"({best[2]}, {best[3]}); {cells} cell nodes, {blocked} block nodes left out")
    top = max(worst.values())
    total = top + float(lane_drop)
    print(f"acq_lane: worst static drop {lane_drop:.3f}% ({arguments.lane_report})")
    return verdict(name, top <= IR_TOP_SHARE_PCT and total <= IR_DROP_MAX_PCT,
                   f"top={top:.3f}%,sum={total:.3f}%", limit)


# ----------------------------------------------------------------------
# Capacitance what-if
# ----------------------------------------------------------------------

# The banned cells and their twins for the sessions, from the kit
# update's rule
def write_banned_list(root):
    try:
        names = kit_update.banned_cells()
    except kit_update.Refused as error:
        raise CannotRun(f"no banned list: {error}")
    path = root / "banned_cells.txt"
    root.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        stream.write("# Generated by scripts/checks/checks.py from the kit update's rule. Do not edit.\n")
        stream.writelines(f"{name} {kit_update.allowed_twin(name)}\n" for name in names)
    return path, len(names)


# Each path of a report_checks listing as (slack, startpoint, endpoint)
def report_paths(path):
    paths, start, end = [], None, None
    for line in open(path):
        words = line.split()
        if line.startswith("Startpoint:"):
            start = words[1]
        elif line.startswith("Endpoint:"):
            end = words[1]
        elif len(words) >= 2 and words[1] == "slack":
            paths.append((float(words[0]), start, end))
    if not paths:
        raise CannotRun(f"no path in {path}")
    return paths


def cap_whatif(arguments):
    name, limit = "cap-whatif", f">={SLACK_MIN_PS:g}ps"
    root = Path(arguments.out)
    databases = {"acq_lane": arguments.lane_odb, "dunker_acq": arguments.top_odb}
    judged = {"slow": "setup", "fast": "hold"}
    variants = ("base", "raised", "kit", "repaired")
    try:
        banned_list, banned_count = write_banned_list(root)
    except CannotRun as error:
        return not_run(name, error, limit)

    def session(level, corner, variant):
        return run_session("openroad", SCRIPTS / "cap_whatif.tcl", root / f"{level}_{corner}_{variant}",
                           {"LEVEL": level, "CHECK_ODB": databases[level], "CHECK_CORNER": corner,
                            "CHECK_VARIANT": variant, "CHECK_BANNED_LIST": str(banned_list)})

    # The repair is a setup repair, so it runs at the slow corner only.
    runs = [(level, corner, variant) for level in LEVELS for corner in CORNERS for variant in variants
            if variant != "repaired" or corner == "slow"]
    jobs = {run: (lambda l=run[0], c=run[1], v=run[2]: session(l, c, v)) for run in runs}
    try:
        results = run_all(jobs, arguments.threads)
    except CannotRun as error:
        return not_run(name, error, limit)

    # Every session sees the same banned instances, and the kit and
    # repaired variants swap all of them.
    for level in LEVELS:
        present = {results[run]["banned_present"] for run in runs if run[0] == level}
        swapped = {results[run]["banned_swapped"] for run in runs if run[0] == level and run[2] in ("kit", "repaired")}
        if len(present) != 1 or swapped != present:
            return not_run(name, f"{level}: banned instances {sorted(present)}, swapped {sorted(swapped)}", limit)

    def figure(level, corner, variant, kind):
        run = (level, corner, variant)
        return f"{results[run][f'{kind}_wns_ps']:8.1f}" if run in results else f"{'-':>8}"

    print(f"{'level':11} {'check':6} {'corner':6} {'base':>8} {'raised':>8} {'kit':>8} {'repaired':>8}  ps")
    for level in LEVELS:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                row = " ".join(figure(level, corner, variant, kind) for variant in variants)
                print(f"{level:11} {kind:6} {corner:6} {row}")
    print(f"banned cells: {banned_count} by the kit update's rule; instances swapped to their LVT twins: "
          + ", ".join(f"{level} {results[(level, 'slow', 'kit')]['banned_swapped']:.0f}" for level in LEVELS))
    print("repair of the swapped levels at the slow corner, before legalization and routing: "
          + ", ".join(f"{level} {results[(level, 'slow', 'repaired')]['repair_resized']:.0f} resized and "
                      f"{results[(level, 'slow', 'repaired')]['repair_buffers']:.0f} buffers" for level in LEVELS))
    print("failing endpoints and tns, setup at slow and hold at fast:")
    for level in LEVELS:
        for variant in variants[1:]:
            slow, fast = results[(level, "slow", variant)], results.get((level, "fast", variant))
            hold = f"hold {fast['hold_violators']:5.0f} {fast['hold_tns_ps']:9.1f} ps" if fast else ""
            print(f"  {level:11} {variant:8} setup {slow['setup_violators']:5.0f} {slow['setup_tns_ps']:9.1f} ps   "
                  + hold)

    print("worst paths with the kit update (capacitance raised, banned cells swapped; repaired for setup):")
    try:
        for level in LEVELS:
            for corner, kind, variant in (("slow", "setup", "kit"), ("slow", "setup", "repaired"),
                                          ("fast", "hold", "kit")):
                folder = root / f"{level}_{corner}_{variant}"
                slack, start, end = min(report_paths(folder / f"{kind}_paths.txt"))
                print(f"  {level} {kind} {corner} {variant}: {slack:.1f} ps from {start} to {end} "
                      f"({folder}/{kind}_paths.txt)")
    except OSError as error:
        return not_run(name, error, limit)

    method = results[(LEVELS[0], "slow", "raised")].get("method_extracted")
    print("parasitics: " + ("extracted with a copy of the rules, M2 to M5 capacitance raised"
                            if method else "placement estimate with the wire capacitance raised on every layer"))

    # The raised and kit columns are the gap that the ECO faces, and are
    # reported. Judged: setup after the swap-and-size repair at the slow
    # corner, and hold with the capacitance raised and the swaps at the fast
    # corner, at each level.
    repaired_setup = min(results[(level, "slow", "repaired")]["setup_wns_ps"] for level in LEVELS)
    kit_hold = min(results[(level, "fast", variant)]["hold_wns_ps"] for level in LEVELS
                   for variant in ("raised", "kit"))
    gap_raised = min(results[(level, "slow", "raised")]["setup_wns_ps"] for level in LEVELS)
    gap_kit = min(results[(level, "slow", "kit")]["setup_wns_ps"] for level in LEVELS)
    passed = min(repaired_setup, kit_hold) >= SLACK_MIN_PS
    return verdict(name, passed, f"repaired_setup={repaired_setup:.1f}ps,kit_hold={kit_hold:.1f}ps,"
                   f"gap_raised={gap_raised:.1f}ps,gap_kit={gap_kit:.1f}ps", limit)


# ----------------------------------------------------------------------
# Banned instances
# ----------------------------------------------------------------------

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
                    "supply1", "tri"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


# Instances by master. Every master must be a kit cell, a memory or a
# named block, so that a netlist of another kind cannot pass.
def netlist_masters(path, module, known):
    masters, header, closed = {}, False, False
    try:
        with open(path, errors="strict") as stream:
            for line in stream:
                if re.match(rf"^\s*module\s+{module}\b", line):
                    header = True
                elif line.strip() == "endmodule":
                    closed = True
                match = VERILOG_INSTANCE.match(line)
                if match and match.group(1) not in VERILOG_KEYWORDS:
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"{path}: {error}")
    if not header or not closed:
        raise CannotRun(f"{path}: no complete module {module}")
    if not masters:
        raise CannotRun(f"{path}: no instance read")
    unknown = sorted(set(masters) - known)
    if unknown:
        raise CannotRun(f"{path}: unknown masters {unknown[:5]}")
    return masters


def banned(arguments):
    name, limit = "banned", f"={BANNED_INSTANCES_MAX}"
    netlists = {"acq_lane": arguments.lane_netlist, "dunker_acq": arguments.top_netlist}
    try:
        kit = kit_update.flow_kit()
        doomed = set(kit_update.banned_cells(kit))
        cells = {cell for path in kit["liberty"] for cell in kit_update.liberty_cells(kit_update.read_lines(path))}
        known = cells | set(kit["sram_masters"])
        counts = {}
        for level, path in netlists.items():
            if not path:
                raise CannotRun(f"no {level} netlist given")
            masters = netlist_masters(path, level, known | ({"acq_lane"} if level == "dunker_acq" else set()))
            hits = {master: count for master, count in masters.items() if master in doomed}
            counts[level] = sum(hits.values())
            print(f"{level}: {counts[level]} banned of {sum(masters.values())} instances ({path})")
            listing = " ".join(f"{master}={count}" for master, count in
                                sorted(hits.items(), key=lambda item: (-item[1], item[0])))
            if listing:
                print(textwrap.fill(listing, width=100, initial_indent="  ", subsequent_indent="  "))
    except kit_update.Refused as error:
        return not_run(name, error, limit)
    except CannotRun as error:
        return not_run(name, error, limit)
    passed = all(count <= BANNED_INSTANCES_MAX for count in counts.values())
    return verdict(name, passed, ",".join(f"{level}={count}" for level, count in counts.items()), limit)


# ----------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat-timing", "clocks", "shares", "ir", "ir-cells",
                                          "cap-whatif", "banned"])
    parser.add_argument("--out", default="build/checks/run")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--lane-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--lane-report")
    parser.add_argument("--top-report")
    parser.add_argument("--ir-dir", help="the top's sign-off ir folder, with NET.voltage.csv")
    parser.add_argument("--blocks", help="instances of hardened blocks, comma-separated")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-netlist")
    arguments = parser.parse_args()
    handlers = {"flat-timing": flat_timing, "clocks": clocks, "shares": shares, "ir": ir, "ir-cells": ir_cells,
                "cap-whatif": cap_whatif, "banned": banned}
    sys.exit(handlers[arguments.check](arguments))


if __name__ == "__main__":
    main()
