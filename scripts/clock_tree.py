#!/usr/bin/env python3
# ============================================================================
# clock_tree.py  Insertion, skew and tap spread of the built trees
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys
from pathlib import Path

from check_common import (CORNERS, LEVELS, PARTITIONS, ROOT, SIGNOFF_READ, Tally, describe,
                          flat_environment, flat_sources, level_source, missing_tools,
                          open_clock_gate_libraries, parse_databases, run_tool, shown)

INSERTION_PS = 600.0
SKEW_PS = 100.0
TAP_SPREAD_PS = 15.0
SESSION_TIMEOUT_S = 3600


def measure(env, folder):
    code, output = run_tool(["sta", "-no_splash", "-exit", str(ROOT / "scripts/clock_tree.tcl")],
                            folder / "sta.log", SESSION_TIMEOUT_S, env)
    log = shown(folder / "sta.log")
    if code != 0 or not re.search(r"^DONE$", output, re.M):
        return None, f"sta exit {code}, no complete report, see {log}"
    clocks = {name: {"count": int(count), "earliest": float(earliest), "latest": float(latest),
                     "first": first, "last": last}
              for name, count, earliest, latest, first, last
              in re.findall(r"^FLOPS (\S+) (\d+) (\S+) (\S+) \{(.*)\} \{(.*)\}$", output, re.M)}
    unclocked = re.findall(r"^UNCLOCKED (.*)$", output, re.M)
    taps = re.findall(r"^TAP \{(.*?)\} (\S+) \{(.*)\}$", output, re.M)
    if "clk" not in clocks:
        return None, f"no flop clocked by clk, see {log}"
    return {"clocks": clocks, "unclocked": unclocked, "taps": taps}, None


def both_corners(environments):
    """The sessions of both corners side by side."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(environments)) as pool:
        return list(pool.map(lambda entry: measure(*entry), environments))


def judge_flops(tally, where, origin, figures, label):
    if figures["unclocked"]:
        tally.item(False, f"{where}: {len(figures['unclocked'])} flops without a clock arrival, "
                          f"first {figures['unclocked'][0]}")
    for name, span in sorted(figures["clocks"].items()):
        count, earliest, latest = span["count"], span["earliest"], span["latest"]
        tally.item(latest <= INSERTION_PS,
                   f"{where} {name} insertion {origin}: {latest:.1f} ps at {span['last']}, "
                   f"limit {INSERTION_PS:.0f} ps [{label}]")
        tally.item(latest - earliest <= SKEW_PS,
                   f"{where} {name} skew {origin}: {latest - earliest:.1f} ps over {count} flops "
                   f"({earliest:.1f} to {latest:.1f} ps), limit {SKEW_PS:.0f} ps [{label}]")


def partition_level(tally, level, databases, work, pattern):
    source, problem = level_source(level, databases, work, pattern)
    if problem:
        tally.not_run(f"{level}: {problem}")
        return
    for note in source.notes:
        tally.note(note)
    if not source.has_tree:
        tally.not_run(f"{level}: latest database {source.stage} has no clock tree")
        return
    label = source.label
    if not source.final:
        tally.not_run(f"{level}: measured on {label}, not on its final database, so the run does not count")
    environments = []
    for corner in CORNERS:
        env = flat_environment(corner, "func", [source.netlist], [("-", source.parasitics[corner])], True, work)
        env.update({"CHECK_TOP": level, "CHECK_SDC": f"constraints/{level}.sdc",
                    "CHECK_PARTITIONS": "", "CHECK_TAP_NETS": ""})
        environments.append((env, work / f"{level}_{corner}"))
    for corner, (figures, problem) in zip(CORNERS, both_corners(environments)):
        if problem:
            tally.item(False, f"{level} {corner}: {problem}")
            continue
        judge_flops(tally, f"{level} {corner}", "from its clk pin", figures, label)


def top_level(tally, databases, work, pattern, tap_nets):
    sources, levels, problems = flat_sources(databases, work, pattern)
    for source in levels.values():
        for note in source.notes:
            tally.note(note)
    for problem in problems:
        tally.not_run(f"tp_top: {problem}")
    if problems:
        return
    label, propagate = describe(levels)
    if not propagate:
        tally.not_run(f"tp_top: a level has no clock tree, so the H-tree taps and the insertion "
                      f"from the clk pin can't be measured ({label})")
        return
    extracted = all(source.final for source in levels.values())
    tally.item(extracted, f"tp_top inputs: {label}"
               + ("" if extracted else ", not every level extracted from its final database"))
    tag = "extracted" if extracted else "placed, no extraction"
    environments = []
    for corner in CORNERS:
        netlists, parasitics = sources[corner]
        env = flat_environment(corner, "func", netlists, parasitics, True, work)
        env["CHECK_TAP_NETS"] = " ".join(tap_nets)
        environments.append((env, work / f"tp_top_{corner}"))
    for corner, (figures, problem) in zip(CORNERS, both_corners(environments)):
        if problem:
            tally.item(False, f"tp_top {corner}: {problem}")
            continue
        judge_flops(tally, f"tp_top {corner}", "from the chip's pin over the hierarchy", figures, tag)
        taps = [(name, value) for name, value, _ in figures["taps"]]
        absent = [name for name, value in taps if value == "none"]
        expected = [f"{instance}/clk" for instance in PARTITIONS]
        unseen = [name for name in expected if name not in dict(taps)]
        if absent or unseen or not tap_nets:
            tally.item(False, f"tp_top {corner} taps: no arrival at "
                              f"{', '.join(absent + unseen) or 'a top region (no tap net pattern given)'}")
            continue
        arrivals = sorted((float(value), name) for name, value in taps)
        spread = arrivals[-1][0] - arrivals[0][0]
        tally.note(f"tp_top {corner} taps at their buffers' outputs: "
                   + ", ".join(f"{name} {value:.1f}" for value, name in arrivals))
        tally.item(spread <= TAP_SPREAD_PS,
                   f"tp_top {corner} tap spread: {spread:.1f} ps over {len(arrivals)} taps, {arrivals[0][1]} "
                   f"{arrivals[0][0]:.1f} ps to {arrivals[-1][1]} {arrivals[-1][0]:.1f} ps, "
                   f"limit {TAP_SPREAD_PS:.0f} ps [{tag}]")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and H-tree tap spread")
    parser.add_argument("--level", nargs="*", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--database", nargs="*", metavar="LEVEL=ODB",
                        help="database in place of the level's latest one")
    parser.add_argument("--tap-nets", nargs="*",
                        default=["clock_tap_centre", "clock_tap_west", "clock_tap_east", "clock_tap_south"],
                        help="patterns of the top regions' tap nets")
    parser.add_argument("--signoff", default=SIGNOFF_READ, help="sign-off's output folders of each {level}")
    parser.add_argument("--out", default="build/checks/clock_tree")
    args = parser.parse_args()

    work = Path(os.path.abspath(args.out))
    tally = Tally("clock_tree")
    tools = missing_tools("sta", "openroad")
    if tools:
        tally.not_run(f"missing {', '.join(tools)}")
        return tally.finish()
    for problem in open_clock_gate_libraries(work / "liberty"):
        tally.not_run(problem)
    databases = parse_databases(args.database)
    for level in args.level:
        if level == "tp_top":
            top_level(tally, databases, work, args.signoff, args.tap_nets)
        else:
            partition_level(tally, level, databases, work, args.signoff)
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
