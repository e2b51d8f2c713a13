#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Setup and hold of the whole hierarchy in OpenSTA
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys
from pathlib import Path

from check_common import (CORNERS, ROOT, SIGNOFF_READ, Tally, describe, flat_environment, flat_sources,
                          missing_tools, open_clock_gate_libraries, parse_databases, run_tool, shown)

MODES = ("func", "shift")
SESSION_TIMEOUT_S = 3600


def session(corner, mode, sources, propagate, work, sdc):
    netlists, parasitics = sources[corner]
    folder = work / f"{mode}_{corner}"
    env = flat_environment(corner, mode, netlists, parasitics, propagate, work, sdc)
    env["CHECK_REPORT"] = str(folder / "paths.rpt")
    code, output = run_tool(["sta", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                            folder / "sta.log", SESSION_TIMEOUT_S, env)
    return code, output, folder / "sta.log"


def judge(tally, corner, mode, code, output, log, tag, extracted, propagate):
    where = f"{mode} {corner}"
    if code != 0 or not re.search(r"^DONE$", output, re.M):
        tally.item(False, f"{where}: sta exit {code}, no complete report, see {shown(log)}")
        return
    figures = {key: float(value) for key, value in re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M)}
    annotation = re.search(r"^ANNOTATION (\d+) ?(.*)$", output, re.M)
    if len(figures) != 4 or annotation is None:
        tally.item(False, f"{where}: report incomplete, see {shown(log)}")
        return

    # Parasitics
    missing = int(annotation.group(1))
    text = f"{where} parasitics: {missing} loaded drivers without parasitics" + (
        f" ({annotation.group(2)})" if missing else "")
    if extracted:
        tally.item(missing == 0, text)
    else:
        tally.note(text)

    # Port budget reference
    references = re.findall(r"^REFERENCE (\S+) (\S+) (\S+) (\d+)$", output, re.M)
    if not references:
        tally.item(False, f"{where} port budgets: no port delay found")
    for clock, owner, pin, count in references:
        if owner == "none":
            tally.item(not propagate, f"{where} port budgets: {count} delays of {clock} count from its ideal edge")
        else:
            tally.item(owner == "top", f"{where} port budgets: {count} delays of {clock} count from {pin} ({owner})")

    # Scan ports under the multicycle
    if mode == "func":
        scan = re.search(r"^SCAN (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$", output, re.M)
        if scan is None:
            tally.item(False, f"{where} scan multicycle: not measured")
        else:
            inputs, ends, deselected, outputs, starts, registers = map(int, scan.groups())
            tally.item(inputs > 0 and ends >= inputs and deselected == ends,
                       f"{where} scan multicycle: {inputs} clk scan inputs reach {ends} endpoints, "
                       f"{deselected} of them SI pins with SE held at 0")
            tally.item(outputs > 0 and starts == outputs and registers == starts,
                       f"{where} scan multicycle: {outputs} clk scan outputs start from {starts} "
                       f"points, {registers} of them registers")

    # Whole design
    for check in ("setup", "hold"):
        wns, tns = figures[f"{check}_wns"], figures[f"{check}_tns"]
        tally.item(wns >= 0, f"{where} {check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps [{tag}]")

    # Between partitions
    pairs = re.findall(r"^PAIR (\S+) (\S+) (\d+) (\S+) (\d+) (.*)$", output, re.M)
    if not pairs:
        tally.item(False, f"{where} hold between partitions: no path found")
    for start, end, count, worst, failing, endpoint in pairs:
        worst = float(worst)
        tally.item(int(failing) == 0,
                   f"{where} hold {start} -> {end}: {count} endpoints, worst {worst:.1f} ps at "
                   f"{endpoint.strip('{}')}, {failing} below zero [{tag}]")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of every level's netlist and parasitics")
    parser.add_argument("--database", nargs="*", metavar="LEVEL=ODB",
                        help="database in place of the level's latest one")
    parser.add_argument("--signoff", default=SIGNOFF_READ, help="sign-off's output folders of each {level}")
    parser.add_argument("--sdc", default="constraints/tp_top.sdc", help="the top's constraints")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(os.path.abspath(args.out))
    tally = Tally("flat_timing")
    tools = missing_tools("sta", "openroad")
    if tools:
        tally.not_run(f"missing {', '.join(tools)}")
        return tally.finish()
    problems = open_clock_gate_libraries(work / "liberty")
    sources, levels, more = flat_sources(parse_databases(args.database), work, args.signoff)
    for source in levels.values():
        for note in source.notes:
            tally.note(note)
    problems += more
    if problems:
        for problem in problems:
            tally.not_run(problem)
        return tally.finish()
    label, propagate = describe(levels)
    extracted = all(source.final for source in levels.values())
    tally.item(extracted, f"inputs: {label}"
               + ("" if extracted else ", not every level extracted from its final database"))
    tag = "extracted" if extracted else "placed, no extraction"
    tag += "" if propagate else ", ideal clocks"

    runs = [(corner, mode) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = [pool.submit(session, corner, mode, sources, propagate, work, os.path.abspath(args.sdc))
                   for corner, mode in runs]
        for (corner, mode), future in zip(runs, futures):
            judge(tally, corner, mode, *future.result(), tag, extracted, propagate)
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
