#!/usr/bin/env python3
# ============================================================================
# check_faults.py  Each design check fed a bad input
# ============================================================================

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

from check_common import (CLOCK_TREE, FLOORPLANNED, FLOW_HOME, ROOT, STAGES, Tally, latest_database,
                          level_source, missing_tools, run_tool, shown)

CHECK_TIMEOUT_S = 7200


def check(script, *arguments):
    return [sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)]


def make_database(fault, source, target, work):
    """A copy of a database with one fault, or the reason it could not be made."""
    log = work / f"{fault}.log"
    code, output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             str(ROOT / "scripts/check_faults.tcl")], log, 900,
                            {"FAULT": fault, "FAULT_DB": str(source), "FAULT_OUT": str(target)})
    made = re.search(r"^FAULT (.*)$", output, re.M)
    if code != 0 or not made or not target.is_file():
        return None, f"openroad exit {code}, see {shown(log)}"
    return made.group(1), None


def write_report(path, level, status, drop):
    """A sign-off report that holds only what ir_sum reads."""
    figures = {} if drop is None else {"ir_drop_pct": drop}
    path.write_text(json.dumps({"name": level, "verdict": "FAIL" if status == "n/a" else "PASS",
                                "checks": {"ir": {"status": status}}, "figures": figures}))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case makes its input and returns (fault, command, expected line,
# expected exit code), or (None, problem)
def ir_sum_cases(work):
    reports = {"tp_top": ("pass", 1.85), "tp_slice": ("pass", 1.25), "tp_alloc": ("pass", 0.80),
               "tp_slice_low": ("pass", 0.90), "tp_alloc_missing": ("n/a", None)}
    paths = {}
    for name, (status, drop) in reports.items():
        paths[name] = work / f"{name}.json"
        write_report(paths[name], name.replace("_low", "").replace("_missing", ""), status, drop)
    yield ("ir-sum over", lambda: ("reports of 1.85% (top), 1.25% (slice), 0.80% (allocator)",
                                   check("ir_sum.py", "--report", f"tp_top={paths['tp_top']}",
                                         f"tp_slice={paths['tp_slice']}", f"tp_alloc={paths['tp_alloc']}"),
                                   r"^FAIL tp_top 1\.85% \+ tp_slice 1\.25% = 3\.10%", 1))
    yield ("ir-sum under", lambda: ("the same with the slice at 0.90% (passes)",
                                    check("ir_sum.py", "--report", f"tp_top={paths['tp_top']}",
                                          f"tp_slice={paths['tp_slice_low']}", f"tp_alloc={paths['tp_alloc']}"),
                                    r"^PASS tp_top 1\.85% \+ tp_slice 0\.90% = 2\.75%", 0))
    yield ("ir-sum no ir", lambda: ("an allocator report whose ir check is n/a",
                                    check("ir_sum.py", "--report", f"tp_top={paths['tp_top']}",
                                          f"tp_slice={paths['tp_slice']}", f"tp_alloc={paths['tp_alloc_missing']}"),
                                    r"^NOT RUN tp_alloc: .*the ir check did not run", 1))


def database_case(fault, level, stages, script, arguments, expected, work, tag=None):
    def prepare():
        stage, database = latest_database(level, stages=stages)
        if database is None:
            return None, f"{level} has no database from {stages[-1]} on"
        target = work / f"{level}_{fault}.odb"
        made, problem = make_database(fault, database, target, work)
        if problem:
            return None, problem
        return (f"{level} {stage} with {made}",
                check(script, *arguments, "--database", f"{level}={target}", "--out", work / (tag or fault)),
                expected, 1)
    return prepare


def partition_check_case(fault, script, expected, work, mode=None):
    """A CI check of a placed partition on a copy of the slice's 7_dpl with one fault."""
    def prepare():
        folder = work / f"tp_slice_{fault}"
        (folder / "reports").mkdir(parents=True, exist_ok=True)
        metrics = ROOT / "build/tp_slice/reports/2_floorplan.metrics"
        database = ROOT / "build/tp_slice/7_dpl.odb"
        if not metrics.is_file() or not database.is_file():
            return None, f"missing {shown(metrics)} or {shown(database)}"
        (folder / "reports/2_floorplan.metrics").write_text(metrics.read_text())
        made, problem = make_database(fault, database, folder / "7_dpl.odb", work)
        if problem:
            return None, problem
        env = {"LEVEL": "tp_slice", "BUILD_DIR": str(folder), "CHECK_STAGE": "7_dpl",
               "FLOW_HOME": str(FLOW_HOME), "DONT_USE_CELLS": "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"}
        if mode:
            env["SIGNOFF_MODE"] = mode
        return (f"tp_slice 7_dpl with {made}",
                ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                 str(ROOT / "scripts" / script)],
                expected, 1, env)
    return prepare


def slew_case(limit, expected, code, work):
    def prepare():
        sdc = work / f"tp_slice_clock_path_{limit}.sdc"
        sdc.write_text("source constraints/tp_slice.sdc\n"
                       f"set_max_transition -clock_path {limit} [get_clocks clk]\n")
        return (f"tp_slice constraints with a clock-path limit of {limit} ps",
                check("clock_slew.py", "--level", "tp_slice", "--sdc", f"tp_slice={sdc}",
                      "--out", work / f"clock_slew_{limit}"), expected, code)
    return prepare


def scan_case(work):
    def prepare():
        source, problem = level_source("tp_slice", {}, work, spef=False)
        if problem:
            return None, problem
        text = Path(source.netlist).read_text()
        flops = list(re.finditer(r"SDFH\w+\s+(\S+)\s*\([^;]*?\.SE\(([^()]*)\)", text))
        if len(flops) < 100:
            return None, f"{len(flops)} scan flops found in {shown(source.netlist)}"
        flop = flops[99]
        start, end = flop.span(2)
        bad = work / "tp_slice_se_low.v"
        bad.write_text(text[:start] + "1'b0" + text[end:])
        return (f"tp_slice {source.stage} netlist with SE of {flop.group(1)} tied low",
                check("scan_shift.py", "--level", "tp_slice", "--netlist", f"tp_slice={bad}",
                      "--out", work / "scan_shift"),
                r"^FAIL tp_slice chain \d+: \d+ bits differ", 1)
    return prepare


def rerun_case(changed, work):
    """The slice's latest stage with a tree before final, in a build folder of its own, beside
    the database that it was built from, copied again byte for byte or written with a fault."""
    def prepare():
        stage, database = latest_database("tp_slice", stages=CLOCK_TREE[1:])
        if database is None:
            return None, "tp_slice has no database with a clock tree"
        earlier = STAGES[STAGES.index(stage) + 1]
        source = database.with_name(f"{earlier}.odb")
        record = database.with_name(f"{stage}.odb.inputs")
        if not source.is_file() or not record.is_file():
            return None, f"missing {shown(source)} or {shown(record)}"
        folder = work / f"rerun_{'changed' if changed else 'same'}"
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "tp_slice").mkdir(parents=True)
        for path in (database, database.with_name(f"{stage}.odb.sha256"), record):
            shutil.copyfile(path, folder / "tp_slice" / path.name)
        target = folder / "tp_slice" / source.name
        if changed:
            made, problem = make_database("hold", source, target, work)
            if problem:
                return None, problem
            fault, expected = f"{earlier} with {made}", rf"^NOTE tp_slice: {earlier} is not the database that {stage}"
        else:
            shutil.copyfile(source, target)
            fault, expected = f"{earlier} copied after {stage}", r"\ANOT RUN tp_slice: measured on "
        return (f"tp_slice {stage}, {fault}",
                check("clock_tree.py", "--level", "tp_slice", "--out", folder / "clock_tree"),
                expected, 1, {"CHECK_BUILD": str(folder)})
    return prepare


def flat_case(work):
    def prepare():
        sdc = work / "tp_top_hold_300.sdc"
        sdc.write_text("source constraints/tp_top.sdc\nset_clock_uncertainty -hold 300 [get_clocks clk]\n")
        return ("top constraints with 300 ps of hold uncertainty on clk",
                check("flat_timing.py", "--sdc", sdc, "--out", work / "flat_timing"),
                r"^FAIL func FF hold u_slice_\d -> u_alloc: ", 1)
    return prepare


def main():
    parser = argparse.ArgumentParser(description="Each design check fed a bad input, where it must fail")
    parser.add_argument("--case", nargs="*", help="only the cases whose names start so")
    parser.add_argument("--out", default="build/checks/faults")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(os.path.abspath(args.out))
    work.mkdir(parents=True, exist_ok=True)
    tally = Tally("check_faults")
    if missing_tools("openroad", "sta", "iverilog"):
        tally.not_run("missing " + ", ".join(missing_tools("openroad", "sta", "iverilog")))
        return tally.finish()

    cases = list(ir_sum_cases(work)) + [
        ("slvt-share", database_case("slvt", "tp_slice", FLOORPLANNED, "cell_share.py", ["slvt_share"],
                                     r"^FAIL tp_slice \S+: \d+ of \d+ cells SLVT", work, "cell_share_slvt")),
        ("hold-buffers", database_case("hold", "tp_slice", CLOCK_TREE, "cell_share.py", ["hold_buffers"],
                                       r"^FAIL tp_slice \S+: \d+ hold buffers", work, "cell_share_hold")),
        ("clock-tree", database_case("clock_delay", "tp_slice", CLOCK_TREE, "clock_tree.py",
                                     ["--level", "tp_slice"], r"^FAIL tp_slice (SS|FF) clk skew", work)),
        ("clock-slew over", slew_case(60, r"^FAIL tp_slice func SS clk: \d+ of \d+ clock tree pins over 60 ps", 1,
                                      work)),
        ("clock-slew under", slew_case(500, r"^PASS tp_slice func SS clk: 0 of \d+ clock tree pins over 500 ps", 0,
                                       work)),
        ("floorplan-targets utilization", database_case(
            "utilization", "tp_slice", ("2_floorplan",), "floorplan_targets.py", [],
            r"^FAIL tp_slice \S+ starting utilization", work, "floorplan_utilization")),
        ("floorplan-targets channel", database_case(
            "channel", "tp_top", FLOORPLANNED, "floorplan_targets.py", [],
            r"^FAIL tp_top \S+ channel u_slice_0 to u_slice_2 \(east-west\)", work, "floorplan_channel")),
        ("check-floorplan", partition_check_case(
            "orient", "check_floorplan.tcl", r"^FAIL macro \S+: orientation R180, allowed R0 MY", work)),
        ("check-flow", partition_check_case(
            "supply", "check_flow.tcl", r"^FAIL supply: \S+/VDD not on a POWER net", work, "func")),
        ("scan-shift", scan_case(work)),
        ("rerun-note changed", rerun_case(True, work)),
        ("rerun-note same", rerun_case(False, work)),
        ("flat-timing", flat_case(work)),
    ]

    for name, prepare in cases:
        if args.case and not any(name.startswith(prefix) for prefix in args.case):
            continue
        made = prepare()
        if made[0] is None:
            tally.not_run(f"{name}: bad input not made, {made[1]}")
            continue
        fault, command, expected, wanted, *env = made
        log = work / f"{name.replace(' ', '_')}.out"
        code, output = run_tool(command, log, CHECK_TIMEOUT_S, *env)
        seen = re.search(expected + r".*$", output, re.M)
        tally.item(bool(seen) and code == wanted,
                   f"{name}: {fault}: exit {code}, " + (f"'{seen.group(0)}'" if seen else
                                                        f"no line like '{expected}', see {shown(log)}"))
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
