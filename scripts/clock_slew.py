#!/usr/bin/env python3
# ============================================================================
# clock_slew.py  Clock tree slew against the constraints' clock-path limit
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys
from pathlib import Path

from check_common import (ALL_CORNERS, LEVELS, ROOT, SIGNOFF_READ, Tally, describe,
                          flat_environment, flat_sources, level_source, missing_tools,
                          open_clock_gate_libraries, parse_databases, run_tool, shown)

MODES = ("func", "shift")
SESSION_TIMEOUT_S = 3600


def session(env, folder):
    code, output = run_tool(["sta", "-no_splash", "-exit", str(ROOT / "scripts/clock_slew.tcl")],
                            folder / "sta.log", SESSION_TIMEOUT_S, env)
    log = shown(folder / "sta.log")
    if code != 0 or not re.search(r"^DONE$", output, re.M):
        return None, f"sta exit {code}, no complete report, see {log}"
    limits = {name: float(value) for name, value in re.findall(r"^LIMIT (\S+) (\S+)$", output, re.M)}
    clocks = {name: (int(pins), float(worst), int(over), where)
              for name, pins, worst, over, where in re.findall(r"^SLEW (\S+) (\d+) (\S+) (\d+) \{(.*)\}$",
                                                               output, re.M)}
    if not clocks:
        return None, f"no clock tree pin found, see {log}"
    return (limits, clocks), None


def judge(tally, where, result, label):
    (limits, clocks), sdc = result
    for name, (pins, worst, over, pin) in sorted(clocks.items()):
        if name not in limits:
            tally.note(f"{where} {name}: no clock-path limit in {sdc}, worst of {pins} pins {worst:.1f} ps at {pin}")
            continue
        tally.item(over == 0, f"{where} {name}: {over} of {pins} clock tree pins over {limits[name]:g} ps, "
                              f"worst {worst:.1f} ps at {pin} [{label}]")
    for name in sorted(set(limits) - set(clocks)):
        tally.item(False, f"{where} {name}: limited to {limits[name]:g} ps in {sdc}, but no pin of its tree found")


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock tree pin against set_max_transition -clock_path")
    parser.add_argument("--level", nargs="*", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--database", nargs="*", metavar="LEVEL=ODB",
                        help="database in place of the level's latest one")
    parser.add_argument("--sdc", nargs="*", metavar="LEVEL=SDC", help="constraints in place of the level's own")
    parser.add_argument("--signoff", default=SIGNOFF_READ, help="sign-off's output folders of each {level}")
    parser.add_argument("--out", default="build/checks/clock_slew")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(os.path.abspath(args.out))
    tally = Tally("clock_slew")
    tools = missing_tools("sta", "openroad")
    if tools:
        tally.not_run(f"missing {', '.join(tools)}")
        return tally.finish()
    for problem in open_clock_gate_libraries(work / "liberty"):
        tally.not_run(problem)
    databases = parse_databases(args.database)
    constraints = {level: f"constraints/{level}.sdc" for level in LEVELS}
    for entry in args.sdc or []:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"not LEVEL=SDC with a level of {', '.join(LEVELS)}: {entry}")
        constraints[level] = os.path.abspath(path)

    # Sessions: each partition alone with its own constraints, the top flat
    sessions = []
    for level in args.level:
        if level == "tp_top":
            sources, levels, problems = flat_sources(databases, work, args.signoff, ALL_CORNERS)
            for source in levels.values():
                for note in source.notes:
                    tally.note(note)
            if problems:
                for problem in problems:
                    tally.not_run(f"tp_top: {problem}")
                continue
            label, propagate = describe(levels)
            final = all(source.final for source in levels.values())
        else:
            source, problem = level_source(level, databases, work, args.signoff)
            if problem:
                tally.not_run(f"{level}: {problem}")
                continue
            for note in source.notes:
                tally.note(note)
            sources = {corner: ([source.netlist], [("-", source.parasitics[corner])]) for corner in ALL_CORNERS}
            label, propagate, final = source.label, source.has_tree, source.final
        if not propagate:
            tally.not_run(f"{level}: no clock tree yet ({label})")
            continue
        if not final:
            tally.not_run(f"{level}: measured on {label}, not on final databases, so the run does not count")
        for corner in ALL_CORNERS:
            for mode in MODES:
                netlists, parasitics = sources[corner]
                env = flat_environment(corner, mode, netlists, parasitics, True, work, constraints[level])
                env["CHECK_TOP"] = level
                if level != "tp_top":
                    env["CHECK_PARTITIONS"] = ""
                sessions.append((level, corner, mode, label, shown(constraints[level]), env,
                                 work / f"{level}_{mode}_{corner}"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = [pool.submit(session, env, folder) for *_, env, folder in sessions]
        for (level, corner, mode, label, sdc, _, _), future in zip(sessions, futures):
            result, problem = future.result()
            if problem:
                tally.item(False, f"{level} {mode} {corner}: {problem}")
            else:
                judge(tally, f"{level} {mode} {corner}", (result, sdc), label)
    return tally.finish(empty="no constraint limits the slew of a clock path")


if __name__ == "__main__":
    sys.exit(main())
