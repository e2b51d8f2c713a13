#!/usr/bin/env python3
# ============================================================================
# flat_report.py  Flat clock and crossing-hold report of the hierarchy
# ============================================================================

import argparse
import concurrent.futures
import datetime
import os
import re
import subprocess
import sys
from pathlib import Path

from check_common import (CORNERS, ROOT, SIGNOFF_READ, Tally, flat_environment, flat_sources,
                          missing_tools, open_clock_gate_libraries, run_tool, shown)

INSERTION_PS = 600.0
SKEW_PS = 100.0
TAP_SPREAD_PS = 15.0
SESSION_TIMEOUT_S = 5400
TAP_NETS = ["clock_tap_centre", "clock_tap_west", "clock_tap_east", "clock_tap_south"]


def session(corner, sources, work):
    netlists, parasitics = sources[corner]
    folder = work / corner
    env = flat_environment(corner, "func", netlists, parasitics, True, work)
    env["CHECK_TAP_NETS"] = " ".join(TAP_NETS)
    started = datetime.datetime.now(datetime.timezone.utc)
    code, output = run_tool(["sta", "-no_splash", "-exit", str(ROOT / "scripts/flat_report.tcl")],
                            folder / "sta.log", SESSION_TIMEOUT_S, env)
    minutes = (datetime.datetime.now(datetime.timezone.utc) - started).total_seconds() / 60
    return code, output, folder / "sta.log", minutes


def htree_wires(work):
    """The H-tree's nets in the top's final database, or None and the reason."""
    log = work / "htree" / "openroad.log"
    code, output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/htree_wires.tcl")],
                            log, SESSION_TIMEOUT_S, {"CHECK_ODB": str(ROOT / "build/tp_top/final.odb")})
    if code != 0 or not re.search(r"^HTREE END$", output, re.M):
        return None, f"openroad exit {code}, no complete H-tree listing, see {shown(log)}"
    nets = re.findall(r"^HNET (\d+) \{(.*?)\} \{(.*?)\} \{(.*?)\} (\S+) (\S+) (\d+) \{(.*?)\} \{(.*?)\}$",
                      output, re.M)
    if len(nets) != len(re.findall(r"^HNET ", output, re.M)):
        return None, f"unparsed HNET lines, see {shown(log)}"
    return nets, None


def parse(output):
    flops = {name: (int(count), float(earliest), float(latest), first, last)
             for name, count, earliest, latest, first, last
             in re.findall(r"^FLOPS (\S+) (\d+) (\S+) (\S+) \{(.*)\} \{(.*)\}$", output, re.M)}
    taps = [(name, value, driver) for name, value, driver
            in re.findall(r"^TAP \{(.*?)\} (\S+) \{(.*)\}$", output, re.M)]
    pairs = [(start, end, int(count), int(failing), float(worst), memory == "1", endpoint, origin)
             for start, end, count, failing, worst, memory, endpoint, origin
             in re.findall(r"^PAIR (\S+) (\S+) (\d+) (\d+) (\S+) ([01]) \{(.*)\} \{(.*)\}$", output, re.M)]
    annotation = re.search(r"^ANNOTATION (\d+)", output, re.M)
    return flops, taps, pairs, annotation


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=ROOT)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, cwd=ROOT).stdout.strip()
    return result.stdout.strip() + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Flat tap, insertion, skew and crossing-hold report")
    parser.add_argument("--signoff", default=SIGNOFF_READ, help="sign-off's output folders of each {level}")
    parser.add_argument("--out", default="build/handoff/flat_report")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    work = Path(os.path.abspath(args.out))
    tally = Tally("flat_report")
    tools = missing_tools("sta", "openroad")
    if tools:
        tally.not_run(f"missing {', '.join(tools)}")
        return tally.finish()
    problems = open_clock_gate_libraries(work / "liberty")
    sources, levels, more = flat_sources({}, work, args.signoff)
    problems += more
    problems += [f"{source.label} is not a final database extracted by sign-off"
                 for source in levels.values() if source.kind != "signoff" or source.stage != "final"]
    if problems:
        for problem in problems:
            tally.not_run(problem)
        return tally.finish()

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(CORNERS)))) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: session(corner, sources, work), CORNERS)))
    htree, htree_problem = htree_wires(work)
    if htree_problem:
        tally.item(False, f"H-tree wires: {htree_problem}")

    lines = ["Flat report of the tier partitioner", "", f"Checkout: {commit()}", "Inputs, each level's "
             "final netlist and sign-off's extracted parasitics of each corner:"]
    for level, source in levels.items():
        written = datetime.datetime.fromtimestamp((ROOT / f"build/{level}/final.odb").stat().st_mtime,
                                                  datetime.timezone.utc)
        lines.append(f"  {level:9} {shown(source.netlist.parent.parent):28} final.odb of {written:%Y-%m-%d %H:%M} UTC")
    lines += ["Mode func, 5% OCV early and late, propagated clocks, one corner a session.", ""]

    figures = {}
    for corner in CORNERS:
        code, output, log, minutes = results[corner]
        lines.append(f"{corner} session: {minutes:.1f} min, log {shown(log)}")
        if code != 0 or not re.search(r"^REPORT END$", output, re.M):
            tally.item(False, f"{corner}: sta exit {code}, no complete report, see {shown(log)}")
            continue
        flops, taps, pairs, annotation = parse(output)
        missing = int(annotation.group(1)) if annotation else -1
        if missing != 0:
            tally.item(False, f"{corner} parasitics: {missing} loaded drivers without parasitics, see {shown(log)}")
            continue
        absent = [name for name, value, _ in taps if value == "none"]
        if "clk" not in flops or len(taps) < 5 + len(TAP_NETS) or absent or not pairs:
            tally.item(False, f"{corner}: report incomplete (taps without arrival: {', '.join(absent) or 'none'}), "
                              f"see {shown(log)}")
            continue
        figures[corner] = (flops, taps, pairs)
    lines.append("")
    if len(figures) != len(CORNERS):
        print("\n".join(lines))
        return tally.finish()

    # Taps
    lines += ["1. H-tree taps", "", "Arrival of clk at the output of the tree buffer that drives each tap, in ps.", ""]
    rows = []
    names = [name for name, _, _ in figures[CORNERS[0]][1]]
    for name in names:
        row = [name]
        for corner in CORNERS:
            entry = {tap: (value, driver) for tap, value, driver in figures[corner][1]}[name]
            row.append(f"{float(entry[0]):.1f}")
        row.append({tap: driver for tap, _, driver in figures[CORNERS[0]][1]}[name])
        rows.append(row)
    spreads = []
    for corner in CORNERS:
        values = [float(value) for _, value, _ in figures[corner][1]]
        spreads.append(max(values) - min(values))
    rows.append(["spread"] + [f"{spread:.1f}" for spread in spreads] + [f"limit {TAP_SPREAD_PS:.0f}"])
    lines += table(rows, ["Tap"] + [f"{corner} (ps)" for corner in CORNERS] + ["Buffer"])
    for corner, spread in zip(CORNERS, spreads):
        tally.item(spread <= TAP_SPREAD_PS, f"{corner} tap spread {spread:.1f} ps, limit {TAP_SPREAD_PS:.0f} ps")

    # Flops
    lines += ["2. Insertion and skew at the flops", "",
              "Clock arrival at every flop's clock pin from the chip's pin, memories and clock gates left out, in ps.",
              ""]
    rows = []
    for corner in CORNERS:
        for clock, (count, earliest, latest, first, last) in sorted(figures[corner][0].items()):
            rows.append([corner, clock, count, f"{earliest:.1f}", f"{latest:.1f}", f"{latest - earliest:.1f}", last])
            tally.item(latest <= INSERTION_PS,
                       f"{corner} {clock} insertion {latest:.1f} ps, limit {INSERTION_PS:.0f} ps")
            tally.item(latest - earliest <= SKEW_PS,
                       f"{corner} {clock} skew {latest - earliest:.1f} ps, limit {SKEW_PS:.0f} ps")
    lines += table(rows, ["Corner", "Clock", "Flops", "Earliest", "Insertion", "Skew", "Latest flop"])
    lines += [f"Limits: insertion {INSERTION_PS:.0f} ps and skew {SKEW_PS:.0f} ps.", ""]

    # Hold
    lines += ["3. Hold between parties", "",
              "Worst hold slack of each endpoint on a path that crosses a partition's boundary, grouped by the",
              "party of the launching register and of the endpoint. The top is its own logic with its port",
              "registers, and port is the chip's pins. A worst path through a memory pin rests on the memory's",
              "typical-only view and is marked as an estimate.", ""]
    rows = []
    for corner in CORNERS:
        for start, end, count, failing, worst, memory, endpoint, origin in sorted(figures[corner][2]):
            rows.append([corner, f"{start} -> {end}", count, failing,
                         f"{worst:.1f}" + (" (estimate)" if memory else ""), endpoint])
            tally.item(failing == 0, f"{corner} hold {start} -> {end}: {count} endpoints, worst {worst:.1f} ps "
                                     f"at {endpoint}" + (", estimate" if memory else ""))
    lines += table(rows, ["Corner", "Launch -> capture", "Endpoints", "Below 0", "Worst (ps)", "Worst endpoint"])

    # H-tree wires
    lines += ["4. H-tree wires", ""]
    if htree is None:
        lines += [f"Not listed: {htree_problem}", ""]
    else:
        lines += ["Each net of the H-tree in the top's final database, from the clk pin (level 0) to the tap",
                  "nets: its driver, the driver's centre (um), its loads and its routed length on each layer (um).",
                  ""]
        rows = [[level, net, driver, master.replace("_ASAP7_75t", ""), f"{float(x):.1f}, {float(y):.1f}",
                 loads, layers, first]
                for level, net, driver, master, x, y, loads, layers, first in htree]
        lines += table(rows, ["Level", "Net", "Driver", "Cell", "Place", "Loads", "Routed (um)", "First loads"])

    work.mkdir(parents=True, exist_ok=True)
    (work.parent / "flat_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    # A complete report is the target's result; the limits that it misses are listed, not failed on
    print(f"flat_report: written to {shown(work.parent / 'flat_report.txt')}, "
          f"{tally.failed} of {tally.passed + tally.failed} items miss their limit")
    if htree is None:
        print(f"flat_report: the H-tree wires were not listed: {htree_problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
