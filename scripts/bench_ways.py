#!/usr/bin/env python3
# ============================================================================
# bench_ways.py  Top-level testbench runs at a given WAYS
# ============================================================================

import argparse
import concurrent.futures
import re
import sys
import time
import tomllib
from pathlib import Path

from check_common import ROOT, Tally, missing_tools, run_tool, shown

BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S   = 120


def arguments():
    parser = argparse.ArgumentParser(description="Runs the cases of a folder on the block built at the given ways.")
    parser.add_argument("--ways", type=int, choices=range(12, 17), metavar="{12..16}", required=True)
    parser.add_argument("--cases", type=Path, required=True, help="folder of the cases written for these ways")
    parser.add_argument("--build", type=Path, required=True, help="folder of the bench's build and logs")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl/tp_pkg.sv", help="source of tp_pkg")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=RUN_TIMEOUT_S, help="seconds for each run")
    parser.add_argument("--name", default="bench-ways", help="name of the tally line")
    parser.add_argument("--runs-from", type=Path, action="append", default=[], metavar="TOML",
                        help="run only the top-level testbench's runs of this sign-off configuration's "
                             "[[extra_bench]] entries; given more than once, every file must list the same runs")
    return parser.parse_args()


def extra_runs(config):
    """Run names (+test=NAME) of the tp_tb entries of [[extra_bench]], and a problem or None."""
    try:
        data = tomllib.loads(config.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [], f"{shown(config)} unreadable: {error}"
    names = []
    for entry in data.get("extra_bench", []):
        if entry.get("top") != "tp_tb":
            continue
        for plusargs in entry.get("plusargs", []):
            found = re.fullmatch(r"\+test=(\w+)", plusargs.strip())
            if not found:
                return [], f"{shown(config)}: plusargs '{plusargs}' is not a single +test=NAME"
            names.append(found.group(1))
    if not names:
        return [], f"{shown(config)} has no [[extra_bench]] run of tp_tb"
    return names, None


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def plan_ways(plan):
    """Word 0 of a plan file, or None."""
    words = [line.strip() for line in plan.read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    try:
        return int(words[0], 16)
    except (IndexError, ValueError):
        return None


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def package_at_ways(package, ways, build):
    """A copy of tp_pkg's source whose WAYS is ways, or None.

    The locked bench elaborates the block as its files give it, so the build
    compiles this copy in place of the package's own file.
    """
    text, count = re.subn(r"^(\s*localparam\s+int\s+WAYS\s*=\s*)\d+", rf"\g<1>{ways}", package.read_text(), flags=re.M)
    if count != 1:
        return None
    copy = build / "tp_pkg.sv"
    copy.write_text(text)
    return copy


def build_bench(package, build, jobs):
    """Verilator's binary of tp_tb, in sign-off's style, and a problem or None."""
    rtl = [path for path in sorted((ROOT / "rtl").glob("*.sv")) if path.name != "tp_pkg.sv"]
    models = sorted((ROOT / "sim").glob("*.v")) + [ROOT / "tb/ICGx1_ASAP7_75t_R.v"]
    binary = build / "obj/bench"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tp_tb", "--build-jobs", str(jobs), "-Mdir", build / "obj", "-o", "bench",
               package, *models, *rtl, ROOT / "tb/tp_tb.sv"]
    code, _ = run_tool(command, build / "build.log", BUILD_TIMEOUT_S)
    if code is None:
        return binary, f"verilator timed out after {BUILD_TIMEOUT_S} s"
    if code != 0 or not binary.is_file():
        return binary, f"verilator exit {code}, see {shown(build / 'build.log')}"
    return binary, None


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_case(binary, cases, name, build, timeout):
    """One run as (passed, verdict)."""
    log = build / f"{name}.log"
    start = time.monotonic()
    code, output = run_tool([binary, "+verilator+seed+1", f"+cases={shown(cases)}", f"+test={name}",
                             "+period_ns=1"], log, timeout)
    seconds = time.monotonic() - start
    if code is None:
        return False, f"timed out after {timeout} s, see {shown(log)}"

    failures = [line for line in output.splitlines()
                if "BENCH FAIL" in line or line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line]

    # Verilator's own report follows the bench's last line
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    if code != 0:
        return False, f"exit {code}, {failures[0] if failures else last}, see {shown(log)}"
    if failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        return False, f"{failures[0]}{more}, see {shown(log)}"
    if last != "BENCH PASS":
        return False, f"last line is '{last}', see {shown(log)}"
    return True, f"BENCH PASS in {seconds:.1f} s"


def main():
    args = arguments()
    tally = Tally(args.name)
    cases = args.cases.absolute()
    build = args.build.absolute()
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Runs that the sign-off configurations give the extra bench
    wanted = None
    for config in args.runs_from:
        names, problem = extra_runs(config)
        if problem:
            tally.not_run(f"runs: {problem}")
            return tally.finish()
        if wanted is not None and names != wanted:
            tally.not_run(f"runs: {shown(config)} lists {names}, the configuration before {wanted}")
            return tally.finish()
        wanted = names
    if wanted is not None:
        absent = [name for name in wanted if not (cases / f"{name}_plan.hex").is_file()]
        if absent:
            tally.not_run(f"runs: no plan for {', '.join(absent)} in {shown(cases)}")
            return tally.finish()

    # Cases of these ways
    names = []
    for plan in sorted(cases.glob("*_plan.hex")):
        name = plan.name[:-len("_plan.hex")]
        if wanted is not None and name not in wanted:
            continue
        ways = plan_ways(plan)
        if ways == args.ways:
            names.append(name)
        else:
            tally.item(False, f"{name}: refused, its plan is for {ways} ways and the build has {args.ways}")
    if not names:
        tally.not_run(f"runs: no usable case in {shown(cases)}")
        return tally.finish()

    # Bench with the block at these ways
    tools = missing_tools("verilator")
    if tools:
        tally.not_run(f"build: missing {', '.join(tools)}")
        return tally.finish()
    package = package_at_ways(args.package.absolute(), args.ways, build)
    if package is None:
        tally.not_run(f"build: no single WAYS in {shown(args.package)}")
        return tally.finish()
    binary, problem = build_bench(package, build, args.jobs)
    if problem:
        tally.not_run(f"build: {problem}")
        return tally.finish()
    tally.note(f"bench built with {shown(args.package)} at WAYS = {args.ways} in {time.monotonic() - start:.0f} s")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = pool.map(lambda name: run_case(binary, cases, name, build, args.timeout), names)
        for name, (passed, verdict) in zip(names, verdicts):
            tally.item(passed, f"{name}: {verdict}")

    tally.note(f"{len(names)} runs in {time.monotonic() - start:.0f} s")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
