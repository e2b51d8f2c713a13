#!/usr/bin/env python3
# ============================================================================
# handoff.py  Hand-off views of every level, read back and compared
# ============================================================================

import argparse
import concurrent.futures
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from check_common import (FLOW_HOME, LIB_DIR, ROOT, SIGNOFF_READ, Tally, digest, kit_libraries, missing_tools,
                          open_clock_gate_libraries, read_report, run_tool, shown, signoff_report, stale_report)

LEVELS = ("tp_top", "tp_slice", "tp_alloc")
PARTITIONS = ("tp_slice", "tp_alloc")
VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
COMPARED = ("SS", "FF")
MODES = ("func", "shift")
LIMIT_PS = 10.0
SESSION_TIMEOUT_S = 3600
PYTHON_EXE = os.environ.get("PYTHON_EXE", "python3")


# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------
def stamp_digest(inputs):
    """The digest that flow/scripts/stamp.sh writes for these inputs."""
    hasher = hashlib.sha256()
    for name in inputs:
        hasher.update(f"{name}\n".encode())
        hasher.update((ROOT / name).read_bytes())
    hasher.update(f"{os.environ.get('STAMP_SETTINGS', '')}\n".encode())
    return hasher.hexdigest()


def view_current(tally, path, inputs, newer_than):
    """A view made from the current database: by its stamp, else by time."""
    stamp = path.with_name(path.name + ".sha256")
    if stamp.is_file() and inputs:
        missing = [name for name in inputs if not (ROOT / name).is_file()]
        if missing:
            return tally.item(False, f"{shown(path)}: stamp inputs missing: {', '.join(missing)}")
        return tally.item(stamp.read_text().strip() == stamp_digest(inputs),
                          f"{shown(path)}: stamp against {', '.join(inputs[:2])} and {len(inputs) - 2} more")
    older = [shown(other) for other in newer_than if other.stat().st_mtime > path.stat().st_mtime]
    return tally.item(not older, f"{shown(path)}: no stamp, written after {', '.join(map(shown, newer_than))}"
                      + (f" (older than {', '.join(older)})" if older else ""))


def read_inputs(level, pattern):
    """The input digests of every sign-off run of the level's current final database, the newest winning."""
    found = {}
    for _, report in reversed(current_reports(level, pattern)):
        found.update(report.get("inputs", {}))
    return found


def run_of(level, report):
    """The run table's row of the level's final stage whose cell area is sign-off's."""
    area = report.get("figures", {}).get("cell_area_um2")
    table = ROOT / "runs/runs.csv"
    if area is None or not table.is_file():
        return None, None
    with table.open() as stream:
        rows = [row for row in csv.DictReader(stream)
                if row["level"] == level and row["stage"] == "final" and row["cell_area_um2"]
                and abs(float(row["cell_area_um2"]) - float(area)) < 0.05]
    if not rows:
        return None, None
    row = rows[-1]
    line = ",".join(row[key] for key in row)
    result = subprocess.run(["git", "log", "--format=%h", "-S", line, "--", "runs/runs.csv"],
                            capture_output=True, text=True, cwd=ROOT)
    commits = result.stdout.split()
    return row["run"], commits[-1] if commits else None


def checkout():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=ROOT)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, cwd=ROOT).stdout.strip()
    return head.stdout.strip() + ("+" if changed else "")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def openroad(script, log, env):
    return run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / script)],
                    log, SESSION_TIMEOUT_S, {"FLOW_HOME": str(FLOW_HOME), **env})


def sta(script, log, env):
    return run_tool(["sta", "-no_splash", "-exit", str(ROOT / script)], log, SESSION_TIMEOUT_S,
                    {"FLOW_HOME": str(FLOW_HOME), **env})


def write_sdc(level, mode, sources, target, work):
    env = {"HANDOFF_DESIGN": level, "HANDOFF_ODB": str(ROOT / f"build/{level}/final.odb"),
           "HANDOFF_VIEWS": str(ROOT / "build/tp_top/views"), "HANDOFF_MODE": mode,
           "HANDOFF_SDC": f"constraints/{level}.sdc", "HANDOFF_OUT": str(target),
           "HANDOFF_SPEF_SS": str(sources["spef"]["SS"]), "HANDOFF_SPEF_FF": str(sources["spef"]["FF"])}
    target.unlink(missing_ok=True)
    code, output = openroad("scripts/handoff_sdc.tcl", work / f"sdc_{level}_{mode}.log", env)
    return code, output


def read_sdc_back(level, mode, files, out, work, tag=""):
    libraries = [path for path in kit_libraries("SS", work / "liberty") if not path.name.startswith("fake")]
    if level == "tp_top":
        libraries += [ROOT / f"build/tp_top/views/{partition}_slow.lib" for partition in PARTITIONS]
    else:
        libraries += [LIB_DIR / f"{macro}.lib" for macro in ("fakeregfile_128x64", "fakeram_256x64")]
    env = {"HANDOFF_LIBS": " ".join(map(str, libraries)), "HANDOFF_NETLIST": str(files["netlist"]),
           "HANDOFF_DESIGN": level, "HANDOFF_SDC": str(out / level / f"{level}_{mode}.sdc")}
    return sta("scripts/handoff_sdc_read.tcl", work / f"sdc_read_{level}_{mode}{tag}.log", env)


def judge_sdc_back(tally, level, mode, code, output):
    where = f"{level} {mode} SDC read back in OpenSTA on the final netlist"
    reading = re.search(r"^SDC READ START$(.*)^SDC READ DONE$", output, re.M | re.S)
    clocks = re.search(r"^CLOCKS (\d+)$", output, re.M)
    if code != 0 or not reading or not clocks or "SDC READ END" not in output:
        return tally.item(False, f"{where}: not read, see the session's log")
    complaints = re.findall(r"^(?:Warning|Error).*$", reading.group(1), re.M)
    expected = 2 if level == "tp_top" else 1
    open_ends = re.search(r"There are (\d+) unconstrained endpoints", output)
    if open_ends:
        tally.note(f"{where}: check_setup finds {open_ends.group(1)} unconstrained endpoints")
    return tally.item(not complaints and int(clocks.group(1)) == expected,
                      f"{where}: {len(complaints)} warnings while read, {clocks.group(1)} clocks"
                      + (f", first: {complaints[0]}" if complaints else ""))


def read_layout(level, lef, work):
    env = {"HANDOFF_DESIGN": level, "HANDOFF_ODB": str(ROOT / f"build/{level}/final.odb"),
           "HANDOFF_LEF": str(lef)}
    return openroad("scripts/handoff_layout.tcl", work / f"layout_{level}.log", env)


def read_gds(level, gds, work):
    log = work / f"gds_{level}.log"
    code, output = run_tool([PYTHON_EXE, str(ROOT / "scripts/handoff_gds.py"), str(gds)], log,
                            SESSION_TIMEOUT_S)
    return code, output


# ----------------------------------------------------------------------------
# Layout against the final database
# ----------------------------------------------------------------------------
def parse_layout(output):
    die = re.search(r"^DIE (\d+) (\d+) (\d+) (\d+) (\d+)$", output, re.M)
    size = re.search(r"^LEFSIZE (\d+) (\d+) (\d+)$", output, re.M)
    database, lef = {}, {}
    for kind, name, direction, signal in re.findall(r"^(DB|LEF)PIN (\S+) (\S+) (\S+)$", output, re.M):
        (database if kind == "DB" else lef)[name] = {"direction": direction, "signal": signal, "boxes": set()}
    for kind, name, layer, *box in re.findall(r"^(DB|LEF)BOX (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$",
                                              output, re.M):
        (database if kind == "DB" else lef)[name]["boxes"].add((layer, *map(int, box)))
    return die, size, database, lef


def judge_lef(tally, level, lef_path, code, output):
    die, size, database, lef = parse_layout(output)
    where = f"{level} LEF {shown(lef_path)} in OpenROAD"
    if code != 0 or "LAYOUT END" not in output or not die or not size:
        return tally.item(False, f"{where}: not read, see the session's log"), database, die
    x0, y0, x1, y1, units = map(int, die.groups())
    width, height, lef_units = map(int, size.groups())
    tally.item(units == lef_units and (width, height) == (x1 - x0, y1 - y0),
               f"{where}: {width / lef_units:.3f} x {height / lef_units:.3f} um, die "
               f"{(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um")
    missing = sorted(set(database) - set(lef))
    extra = sorted(set(lef) - set(database))
    tally.item(not missing and not extra,
               f"{where}: {len(lef)} pins against {len(database)} in the database"
               + (f", missing {', '.join(missing[:4])}" if missing else "")
               + (f", extra {', '.join(extra[:4])}" if extra else ""))
    differing = []
    for name in sorted(set(database) & set(lef)):
        ours, theirs = database[name], lef[name]
        shifted = {(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in ours["boxes"]}
        if ours["signal"] in ("POWER", "GROUND"):
            same = {box[0] for box in shifted} <= {box[0] for box in theirs["boxes"]} and theirs["boxes"]
        else:
            same = shifted == theirs["boxes"]
        if ours["direction"] != theirs["direction"] or ours["signal"] != theirs["signal"] or not same:
            differing.append(name)
    tally.item(not differing, f"{where}: pin direction, layer and shape as in the database"
               + (f", {len(differing)} differ, first {differing[0]}" if differing else ""))
    return True, database, die


def layer_numbers(level):
    """Layer name to GDS layer number, from the technology file of the level's GDS."""
    text = (ROOT / f"build/{level}/klayout.lyt").read_text()
    return {name: int(number) for name, number in re.findall(r"'(M\d) : (\d+)/0'", text)}


def judge_gds(tally, level, gds_path, code, output, database, die):
    where = f"{level} GDS {shown(gds_path)} in KLayout"
    try:
        found = json.loads(output.split("\n", 1)[0]) if code == 0 else None
    except ValueError:
        found = None
    if not found or not die:
        return tally.item(False, f"{where}: not read, see the session's log")
    tally.item(found["tops"] == [level], f"{where}: top cell {', '.join(found['tops'])}")
    x0, y0, x1, y1, units = map(int, die.groups())
    scale = 1.0 / (found["dbu"] * units)
    boundary = [[round(value / scale) for value in box] for box in found["boxes"].get("235/0", [])]
    tally.item(boundary == [[x0, y0, x1, y1]],
               f"{where}: die box {boundary} against the database's {[x0, y0, x1, y1]} (database units)")
    numbers = layer_numbers(level)
    labels = {}
    for text, layer, x, y in found["texts"]:
        labels.setdefault(text, []).append((layer, round(x / scale), round(y / scale)))
    unlabelled = []
    for name, pin in database.items():
        inside = False
        for layer, a, b, c, d in pin["boxes"]:
            for label_layer, x, y in labels.get(name, []):
                if label_layer == f"{numbers.get(layer)}/2" and a <= x <= c and b <= y <= d:
                    inside = True
        if not inside:
            unlabelled.append(name)
    tally.item(not unlabelled, f"{where}: {len(database) - len(unlabelled)} of {len(database)} pins labelled "
               f"on their layer inside their shape" + (f", first missing {unlabelled[0]}" if unlabelled else ""))
    return True


# ----------------------------------------------------------------------------
# Liberty against the netlist
# ----------------------------------------------------------------------------
def wrapper(level, database, path):
    """A module around one instance of the level, with the database's signal ports."""
    buses = {}
    for name, pin in database.items():
        if pin["signal"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": pin["direction"].lower(), "bits": []})["bits"].append(index)
    ports, declarations, connections = [], [], []
    for base, entry in sorted(buses.items()):
        bits = [bit for bit in entry["bits"] if bit is not None]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        ports.append(base)
        declarations.append(f"  {entry['direction']} {width}{base};")
        connections.append(f"    .{base}({base})")
    path.write_text(f"module handoff_wrapper ({', '.join(ports)});\n" + "\n".join(declarations) + "\n"
                    + f"  {level} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


# Port delays and uncertainty are set by the comparison itself. The clock
# port loses its driving cell on both sides, because the views are written
# without it and the top drives that pin from an H-tree buffer. The view side
# keeps the global derates, which the top applies to the view's arcs too.
NETLIST_DROPPED = (r"set_input_delay", r"set_output_delay", r"set_clock_uncertainty",
                   r"set_driving_cell .*\[get_ports \{clk\}\]$")
MODEL_DROPPED = NETLIST_DROPPED + (r"current_design", r"set_timing_derate .*fake")


def filtered_sdc(source, target, dropped):
    lines = [line for line in source.read_text().splitlines()
             if not any(re.match(pattern, line) for pattern in dropped)]
    target.write_text("\n".join(lines) + "\n")


def timing_session(level, corner, side, files, work, tag=""):
    libraries = kit_libraries(corner, work / "liberty")
    libraries = [path for path in libraries if not path.name.startswith("fake")]
    if side == "netlist":
        libraries += [LIB_DIR / f"{macro}.lib" for macro in ("fakeregfile_128x64", "fakeram_256x64")]
    env = {"HANDOFF_SIDE": side, "HANDOFF_DESIGN": level, "HANDOFF_LIBS": " ".join(map(str, libraries)),
           "HANDOFF_SDC": str(files[f"sdc_{side}"]), "HANDOFF_NETLIST": str(files["netlist"]),
           "HANDOFF_SPEF": str(files["spef"].get(corner, "")), "HANDOFF_VIEW": str(files["lib"][corner]),
           "HANDOFF_VIEW_EARLY": str(files["early"][corner]),
           "HANDOFF_WRAPPER": str(files["wrapper"])}
    return sta("scripts/handoff_liberty.tcl", work / f"liberty_{level}_{corner}_{side}{tag}.log", env)


def parse_ports(output):
    ports = {}
    for name, direction, late, late_memory, early, early_memory in re.findall(
            r"^PORT (\S+) (input|output) (\S+) ([01]) (\S+) ([01])$", output, re.M):
        ports[name] = {"direction": direction,
                       "max": None if late == "none" else float(late), "max_memory": late_memory == "1",
                       "min": None if early == "none" else float(early), "min_memory": early_memory == "1"}
    return ports


def judge_view_pins(tally, level, corner, view, output, database):
    """The view's bit pins against the database's signal pins; supply pins are noted."""
    found = dict(re.findall(r"^VIEWPIN (\S+) (\S+)$", output, re.M))
    buses = {re.sub(r"\[\d+\]$", "", name) for name in database if name.endswith("]")}
    supplies = sorted(name for name in found if database.get(name, {}).get("signal") in ("POWER", "GROUND"))
    found = {name: direction for name, direction in found.items() if name not in buses and name not in supplies}
    expected = {name: pin["direction"].lower() for name, pin in database.items()
                if pin["signal"] not in ("POWER", "GROUND")}
    differing = sorted(name for name in set(found) | set(expected) if found.get(name) != expected.get(name))
    if supplies:
        tally.note(f"{level} {corner} Liberty {shown(view)} lists the supply pins {', '.join(supplies)} "
                   f"as inputs without arcs")
    return tally.item(bool(found) and not differing,
                      f"{level} {corner} Liberty {shown(view)} in OpenSTA: {len(found)} bit pins against "
                      f"{len(expected)} signal pins of the database"
                      + (f", {len(differing)} differ, first {differing[0]}" if differing else ""))


def compare(tally, level, corner, netlist, model, lines):
    """Port slack of the view against the netlist's; returns the rows that differ."""
    over = []
    largest = (0.0, None)
    for name, figures in sorted(netlist.items()):
        other = model.get(name)
        for check in ("max", "min"):
            ours = figures[check]
            theirs = other[check] if other else None
            if ours is None and theirs is None:
                continue
            kind = {("input", "max"): "setup", ("input", "min"): "hold",
                    ("output", "max"): "late arc", ("output", "min"): "early arc"}[(figures["direction"], check)]
            estimate = figures[f"{check}_memory"]
            if ours is None or theirs is None:
                over.append((name, kind, ours, theirs, None, estimate))
                continue
            difference = theirs - ours
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{name} {kind}")
            if abs(difference) > LIMIT_PS:
                over.append((name, kind, ours, theirs, difference, estimate))
    count = sum(1 for figures in netlist.values() for check in ("max", "min") if figures[check] is not None)
    worst = f"{largest[0]:+.1f} ps at {largest[1]}" if largest[1] else "none"
    tally.item(count > 0 and not over,
               f"{level} {corner} Liberty against the netlist: {count} port figures, {len(over)} over "
               f"{LIMIT_PS:.0f} ps, largest difference {worst}")
    for name, kind, ours, theirs, difference, estimate in over:
        text = (f"{level} {corner} {name} {kind}: netlist {ours if ours is None else f'{ours:.1f}'} ps, "
                f"view {theirs if theirs is None else f'{theirs:.1f}'} ps"
                + ("" if difference is None else f", difference {difference:+.1f} ps")
                + (" (estimate)" if estimate else ""))
        lines.append(text)
    return over, count, largest


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def manifest(level, folder, entries, run, head):
    rows = [("File", "View", "Corner or mode", "Source", "SHA-256")]
    for name, view, corner, source in entries:
        rows.append((name, view, corner, source, digest(folder / name)[:16]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [f"Hand-off views of {level}", ""]
    text += [f"Run:        {run}", f"Assembled:  {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC "
             f"from checkout {head} ('+' marks uncommitted changes)", ""]
    text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    text += [rule, ""]
    (folder / "MANIFEST.txt").write_text("\n".join(text))


# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
def current_reports(level, pattern):
    """Sign-off's folders and reports of the level's current final database, newest first."""
    found = []
    for path in sorted(ROOT.glob(pattern.format(level=level) + "/report.json"),
                       key=lambda path: path.stat().st_mtime, reverse=True):
        report, problem = read_report(level, path)
        if not problem and not stale_report(level, report, path.parent):
            found.append((path.parent, report))
    return found


def sources_of(tally, level, pattern, stamp_inputs, top_inputs):
    """The files of a level, from its newest whole sign-off run of the current final database."""
    reports = current_reports(level, pattern)
    whole = [(folder, report) for folder, report in reports if report.get("verdict") != "PARTIAL"]
    if not reports:
        _, _, problem = signoff_report(level, pattern)
        tally.not_run(f"{level}: {problem}")
        return None
    folder, report = (whole or reports)[0]
    build = ROOT / "build" / level
    files = {"signoff": folder, "report": report, "netlist": folder / "layout/final.v",
             "spef": {corner: folder / f"parasitics/{corner}.spef" for corner in VIEWS},
             "gds": build / "final.gds"}
    if level == "tp_top":
        views = build / "handoff"
    else:
        views = ROOT / "build/tp_top/views"
    files["lef"] = views / f"{level}.lef"
    files["lib"] = {corner: views / f"{level}_{view}.lib" for corner, view in VIEWS.items()}
    files["early"] = {corner: views / f"{level}_{view}_early.lib" for corner, view in VIEWS.items()}
    missing = [shown(path) for path in [files["netlist"], files["gds"], files["lef"], *files["spef"].values(),
                                        *files["lib"].values(), *files["early"].values()] if not path.is_file()]
    if missing:
        tally.not_run(f"{level}: missing {', '.join(missing)}")
        return None

    recorded = report.get("inputs", {})
    for name in (f"build/{level}/final.gds", f"constraints/{level}.sdc"):
        tally.item(recorded.get(name) == digest(ROOT / name),
                   f"{level}: {name} is the one that sign-off in {shown(folder)} read")
    if level != "tp_top":
        name = f"build/{level}/final.gds"
        tally.item(top_inputs.get(name) == digest(ROOT / name), f"{name}: the GDS that the top's sign-off read")
    for path in [files["lef"], *files["lib"].values()]:
        if level == "tp_top":
            view_current(tally, path, stamp_inputs.get(level), [build / "final.odb", build / "final.spef"])
            continue
        name = shown(path)
        tally.item(top_inputs.get(name) == digest(path), f"{name}: the copy that the top's sign-off read")
        own = build / "views" / path.name
        tally.item(own.is_file() and digest(own) == digest(path), f"{name}: equal to {shown(own)}")
        if own.is_file():
            view_current(tally, own, stamp_inputs.get(level), [build / "final.odb", build / "final.spef"])
    return files


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of every level, read back and compared")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--signoff", default=SIGNOFF_READ, help="sign-off's output folders of each {level}")
    parser.add_argument("--stamp-inputs", nargs="*", default=[], metavar="LEVEL=FILES",
                        help="the inputs that the views' stamps cover, as make lists them")
    parser.add_argument("--fault", nargs="*", help="cases of tests/cases, each a view with one fault")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    tally = Tally("handoff")
    tools = missing_tools("openroad", "sta")
    if tools:
        tally.not_run(f"missing {', '.join(tools)}")
        return tally.finish()
    stamp_inputs = {}
    for entry in args.stamp_inputs:
        level, _, files = entry.partition("=")
        stamp_inputs[level] = files.split()
    for problem in open_clock_gate_libraries(work / "liberty"):
        tally.not_run(problem)

    if args.fault:
        return fault_cases(tally, [Path(case) for case in args.fault], args, out, work, stamp_inputs)

    top_inputs = read_inputs("tp_top", args.signoff)
    sources = {}
    for level in LEVELS:
        files = sources_of(tally, level, args.signoff, stamp_inputs, top_inputs)
        if files:
            sources[level] = files
    if len(sources) != len(LEVELS):
        return tally.finish()

    head = checkout()
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))

    # Constraints of each mode, and the layout read back
    for level in LEVELS:
        (out / level).mkdir(parents=True, exist_ok=True)
    sdc_jobs = {(level, mode): pool.submit(write_sdc, level, mode, sources[level],
                                           out / level / f"{level}_{mode}.sdc", work)
                for level in LEVELS for mode in MODES}
    layout_jobs = {level: pool.submit(read_layout, level, sources[level]["lef"], work) for level in LEVELS}
    gds_jobs = {level: pool.submit(read_gds, level, sources[level]["gds"], work) for level in LEVELS}

    databases = {}
    for level in LEVELS:
        code, output = layout_jobs[level].result()
        _, databases[level], die = judge_lef(tally, level, sources[level]["lef"], code, output)
        code, output = gds_jobs[level].result()
        judge_gds(tally, level, sources[level]["gds"], code, output, databases[level], die)
    for (level, mode), job in sdc_jobs.items():
        code, output = job.result()
        target = out / level / f"{level}_{mode}.sdc"
        references = re.findall(r"^REFERENCE (\S+)$", output, re.M)
        tally.item(code == 0 and "SDC END" in output and target.is_file(),
                   f"{level} {mode} SDC written from constraints/{level}.sdc, port budgets from "
                   f"{', '.join(references) or 'no reference pin'}")

    # Liberty read back, and compared with the netlist at SS and FF
    for level in LEVELS:
        files = sources[level]
        func = out / level / f"{level}_func.sdc"
        if not databases[level] or not func.is_file():
            tally.not_run(f"{level}: no database pins or no func SDC, so its Liberty is not read back")
            continue
        files["wrapper"] = work / f"{level}_wrapper.v"
        wrapper(level, databases[level], files["wrapper"])
        files["sdc_netlist"] = work / f"{level}_func_netlist.sdc"
        files["sdc_model"] = work / f"{level}_func_model.sdc"
        filtered_sdc(func, files["sdc_netlist"], NETLIST_DROPPED)
        filtered_sdc(func, files["sdc_model"], MODEL_DROPPED)
    jobs = {}
    for level in LEVELS:
        for mode in MODES:
            if (out / level / f"{level}_{mode}.sdc").is_file():
                jobs[(level, mode, "sdc")] = pool.submit(read_sdc_back, level, mode, sources[level], out, work)
        if "wrapper" not in sources[level]:
            continue
        for corner in VIEWS:
            jobs[(level, corner, "model")] = pool.submit(timing_session, level, corner, "model", sources[level], work)
            if level in PARTITIONS and corner in COMPARED:
                jobs[(level, corner, "netlist")] = pool.submit(timing_session, level, corner, "netlist",
                                                               sources[level], work)
    summary = ["Partition Liberty views against the flat timing of their final netlists", "",
               f"Limit {LIMIT_PS:.0f} ps on every port's setup and hold check and late and early arc, func mode.",
               "A difference is the view's slack less the netlist's. A figure whose worst netlist path passes",
               "through a memory pin rests on the typical-only view and is marked (estimate).", ""]
    lines = []
    results = {}
    for key, job in jobs.items():
        results[key] = job.result()
    for level in LEVELS:
        for mode in MODES:
            if (level, mode, "sdc") in results:
                judge_sdc_back(tally, level, mode, *results[(level, mode, "sdc")])
    for level in LEVELS:
        for corner in VIEWS:
            if (level, corner, "model") not in results:
                continue
            code, output = results[(level, corner, "model")]
            if code != 0 or "LIBERTY END" not in output:
                tally.item(False, f"{level} {corner}: Liberty session failed, see "
                                  f"{shown(work / f'liberty_{level}_{corner}_model.log')}")
                continue
            judge_view_pins(tally, level, corner, sources[level]["lib"][corner], output, databases[level])
            if (level, corner, "netlist") not in results:
                continue
            code, netlist_output = results[(level, corner, "netlist")]
            if code != 0 or "LIBERTY END" not in netlist_output:
                tally.item(False, f"{level} {corner}: netlist session failed, see "
                                  f"{shown(work / f'liberty_{level}_{corner}_netlist.log')}")
                continue
            over, count, largest = compare(tally, level, corner, parse_ports(netlist_output), parse_ports(output),
                                           lines)
            summary.append(f"  {level} {corner}: {count} figures, {len(over)} over the limit, largest "
                           + (f"{largest[0]:+.1f} ps at {largest[1]}" if largest[1] else "none"))
    (out / "liberty_check.txt").write_text("\n".join(summary + [""] + lines) + "\n")

    # Files and manifests
    for level in LEVELS:
        files = sources[level]
        folder = out / level
        run, recorded = run_of(level, files["report"])
        run_text = (f"{run} (run table row of commit {recorded or 'not found'}), sign-off "
                    f"{shown(files['signoff'])}" if run else f"no row of the run table matches, sign-off "
                    f"{shown(files['signoff'])}")
        entries = []
        copies = [(files["gds"], f"{level}.gds", "GDS", "-"), (files["lef"], f"{level}.lef", "LEF", "-"),
                  (files["netlist"], f"{level}.v", "netlist", "-")]
        copies += [(files["lib"][corner], f"{level}_{corner}.lib", "Liberty", corner) for corner in VIEWS]
        copies += [(files["early"][corner], f"{level}_{corner}_early.lib", "Liberty, early arcs", corner)
                   for corner in VIEWS]
        copies += [(files["spef"][corner], f"{level}_{corner}.spef", "SPEF", corner) for corner in VIEWS]
        for source, name, view, corner in copies:
            shutil.copyfile(source, folder / name)
            entries.append((name, view + (" (estimate)" if view.startswith("Liberty") else ""), corner, shown(source)))
        for mode in MODES:
            name = f"{level}_{mode}.sdc"
            if (folder / name).is_file():
                entries.append((name, "SDC", mode, f"constraints/{level}.sdc as read at {head}"))
        manifest(level, folder, entries, run_text, head)
        tally.item(bool(run), f"{level}: manifest {shown(folder / 'MANIFEST.txt')}, {run_text}")
    pool.shutdown()
    print(f"handoff: Liberty comparison in {shown(out / 'liberty_check.txt')}")
    return tally.finish()


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case of tests/cases names a level and one fault. The delivered view must
# pass the check and the faulty copy must fail it on that object alone.
def fault_inputs(tally, level, args, out, work, stamp_inputs):
    files = sources_of(Tally("provenance", buffered=True), level, args.signoff, stamp_inputs,
                       read_inputs("tp_top", args.signoff))
    func = out / level / f"{level}_func.sdc"
    if not files or not func.is_file():
        tally.not_run(f"{level}: sources or {shown(func)} missing, run make handoff first")
        return None, None, None
    code, output = read_layout(level, files["lef"], work)
    _, database, die = judge_lef(Tally("layout", buffered=True), level, files["lef"], code, output)
    return files, database, die


def liberty_fault(tally, fields, files, database, work):
    """One port's clock-to-output arc moved in a partition's view."""
    level, corner, port, shift = fields["level"], fields["corner"], fields["object"], float(fields["shift"])
    files["wrapper"] = work / f"{level}_wrapper.v"
    wrapper(level, database, files["wrapper"])
    func = files["func"]
    files["sdc_netlist"] = work / f"{level}_func_netlist.sdc"
    files["sdc_model"] = work / f"{level}_func_model.sdc"
    filtered_sdc(func, files["sdc_netlist"], NETLIST_DROPPED)
    filtered_sdc(func, files["sdc_model"], MODEL_DROPPED)

    text = files["lib"][corner].read_text()
    start = text.index(f'pin("{port}")')
    end = text.index("pin(", start + 5)
    block = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]*)',
                   lambda match: match.group(1) + ",".join(f"{float(value) + shift:.5f}"
                                                          for value in match.group(2).split(",")),
                   text[start:end])
    faulty = work / f"{level}_{VIEWS[corner]}_fault.lib"
    faulty.write_text(text[:start] + block + text[end:])
    tally.item(block != text[start:end], f"{shown(faulty)}: {port} clock-to-output moved by {shift:+.0f} ps")

    netlist = timing_session(level, corner, "netlist", files, work)
    good = timing_session(level, corner, "model", files, work)
    bad = timing_session(level, corner, "model", {**files, "lib": {**files["lib"], corner: faulty}}, work, "_fault")
    if any(code != 0 or "LIBERTY END" not in output for code, output in (netlist, good, bad)):
        return tally.not_run(f"{level} {corner}: a timing session failed, see {shown(work)}")
    ports = parse_ports(netlist[1])
    good_over, _, _ = compare(Tally("good", buffered=True), level, corner, ports, parse_ports(good[1]), [])
    bad_lines = []
    bad_over, _, _ = compare(Tally("bad", buffered=True), level, corner, ports, parse_ports(bad[1]), bad_lines)
    before = {row[1] for row in good_over if row[0] == port}
    after = {row[1] for row in bad_over if row[0] == port}
    others_before = sorted(row[:2] for row in good_over if row[0] != port)
    others_after = sorted(row[:2] for row in bad_over if row[0] != port)
    tally.item("late arc" not in before, f"{level} {corner} {port} late arc within {LIMIT_PS:.0f} ps "
                                         f"with the delivered view")
    tally.item("late arc" in after and others_before == others_after,
               f"{level} {corner} {port} late arc over {LIMIT_PS:.0f} ps with the moved arc, other ports "
               f"unchanged: " + ("; ".join(line for line in bad_lines if f" {port} late arc" in line) or "not seen"))


def expect(tally, what, good, bad, pattern):
    """The delivered view passes and the faulty one fails with a line that matches."""
    good_lines = good.lines
    tally.item(good.failed == 0 and good.passed > 0, f"{what}, delivered: "
               + ("; ".join(line for line in good_lines if line.startswith("FAIL")) or "every item passes"))
    seen = [line for line in bad.lines if line.startswith("FAIL") and re.search(pattern, line)]
    tally.item(bool(seen) and bad.failed == len(seen), f"{what}, faulty: " + ("; ".join(seen) or "no failure seen"))


def lef_fault(tally, fields, files, database, work):
    """One pin's shapes moved in a copy of the LEF."""
    level, pin, shift = fields["level"], fields["object"], float(fields["shift"])
    text = files["lef"].read_text()
    start = text.index(f"PIN {pin}\n")
    end = text.index(f"END {pin}\n", start)
    block = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                   lambda match: "RECT " + " ".join(f"{float(value) + (shift if index % 2 == 0 else 0):.3f}"
                                                    for index, value in enumerate(match.groups())),
                   text[start:end])
    faulty = work / f"{level}_fault.lef"
    faulty.write_text(text[:start] + block + text[end:])
    good, bad = Tally("good", buffered=True), Tally("bad", buffered=True)
    judge_lef(good, level, files["lef"], *read_layout(level, files["lef"], work))
    judge_lef(bad, level, faulty, *read_layout(level, faulty, work / "fault"))
    expect(tally, f"{level} LEF with {pin} moved {shift:+.3f} um", good, bad, rf"differ, first {re.escape(pin)}$")


def gds_fault(tally, fields, files, database, die, work):
    """One pin's label removed from a copy of the GDS."""
    level, pin = fields["level"], fields["object"]
    faulty = work / f"{level}_fault.gds"
    code, output = run_tool([PYTHON_EXE, str(ROOT / "scripts/handoff_gds.py"), str(files["gds"]),
                             "--drop-label", pin, str(faulty)], work / f"gds_{level}_fault.log", SESSION_TIMEOUT_S)
    if code != 0 or not faulty.is_file():
        return tally.not_run(f"{level}: the faulty GDS was not written, see {shown(work)}")
    good, bad = Tally("good", buffered=True), Tally("bad", buffered=True)
    judge_gds(good, level, files["gds"], *read_gds(level, files["gds"], work), database, die)
    judge_gds(bad, level, faulty, *read_gds(level, faulty, work / "fault"), database, die)
    expect(tally, f"{level} GDS without the label of {pin}", good, bad, rf"first missing {re.escape(pin)}$")


def sdc_fault(tally, fields, files, out, work):
    """A constraint on a port that the level does not have, added to a copy of the written SDC."""
    level, mode, port = fields["level"], fields["mode"], fields["object"]
    faulty_out = work / "fault_sdc"
    (faulty_out / level).mkdir(parents=True, exist_ok=True)
    source = out / level / f"{level}_{mode}.sdc"
    (faulty_out / level / source.name).write_text(source.read_text()
                                                  + f"set_input_delay 0 -clock clk [get_ports {{{port}}}]\n")
    good, bad = Tally("good", buffered=True), Tally("bad", buffered=True)
    judge_sdc_back(good, level, mode, *read_sdc_back(level, mode, files, out, work))
    judge_sdc_back(bad, level, mode, *read_sdc_back(level, mode, files, faulty_out, work, "_fault"))
    expect(tally, f"{level} {mode} SDC with a delay on {port}", good, bad, re.escape(port))


def fault_cases(tally, cases, args, out, work, stamp_inputs):
    for case in cases:
        fields = dict(re.findall(r"^(\w+)\s+(.+?)\s*$", case.read_text(), re.M))
        tally.note(f"{shown(case)}: {fields.get('kind')} fault on {fields.get('level')} {fields.get('object')}")
        files, database, die = fault_inputs(tally, fields["level"], args, out, work, stamp_inputs)
        if not files:
            continue
        files["func"] = out / fields["level"] / f"{fields['level']}_func.sdc"
        if fields["kind"] == "liberty":
            liberty_fault(tally, fields, files, database, work)
        elif fields["kind"] == "lef":
            lef_fault(tally, fields, files, database, work)
        elif fields["kind"] == "gds":
            gds_fault(tally, fields, files, database, die, work)
        elif fields["kind"] == "sdc":
            sdc_fault(tally, fields, files, out, work)
        else:
            tally.not_run(f"{shown(case)}: unknown kind {fields['kind']}")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
