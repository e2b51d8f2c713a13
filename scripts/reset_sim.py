#!/usr/bin/env python3
# ============================================================================
# reset_sim.py  Four-state reset simulation of the top level
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Case name and pclk phase in ps, varied so that each case meets clk at
# another offset. The synchronizer-low cases need the top as RTL.
CASES = [
    ("rst_n_alone_from_x",                           3700),
    ("presetn_alone_from_x",                         1300),
    ("both_from_x",                                  7900),
    ("rst_n_alone_mid_traffic",                      6100),
    ("presetn_alone_mid_traffic",                    2300),
    ("both_mid_traffic",                             8700),
    ("rst_n_alone_from_x_synchronizer_low",          4900),
    ("presetn_alone_from_x_synchronizer_low",        5300),
    ("both_from_x_synchronizer_low",                  900),
]

RTL_TIMEOUT_S     = 120
NETLIST_TIMEOUT_S = 1200

LEVELS = ("tp_top", "tp_slice", "tp_alloc")

# The kit ships models of its RVT cells only, and the other thresholds have
# the same function.
KIT_SUFFIXES = ("L", "SL")


def build(sources, defines, work):
    work.mkdir(parents=True, exist_ok=True)
    image = work / "sim.vvp"
    if image.exists():
        image.unlink()

    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        return None, "missing " + ", ".join(missing)

    command = ["iverilog", "-g2012", "-s", "reset_sim_tb", "-o", str(image)]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        return None, f"iverilog exit {result.returncode}, see {work / 'build.log'}"
    return image, None


def run_case(image, work, case, phase_ps, seed, timeout_s):
    log = work / f"{case}.log"
    command = ["vvp", "-n", str(image), f"+case={case}", f"+pclk_phase_ps={phase_ps}",
               f"+seed={seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        return False, f"FAIL {case}: simulation, {timeout_s} s, timed out"
    output = result.stdout + result.stderr
    log.write_text(output)

    verdicts = [line for line in output.splitlines()
                if line.startswith(f"PASS {case}") or line.startswith(f"FAIL {case}:")]
    if len(verdicts) != 1:
        return False, f"FAIL {case}: simulation, end, no verdict (vvp exit {result.returncode}, see {log})"
    if result.returncode != 0:
        return False, f"FAIL {case}: simulation, end, vvp exit {result.returncode}"
    return verdicts[0].startswith("PASS "), verdicts[0]


def kit_threshold_models(work):
    """Write L and SL copies of the kit's RVT cell models under build."""
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    originals = sorted(glob.glob(str(kit / "asap7sc7p5t_*.v")))
    if not originals:
        return None, f"no cell models in {kit}"

    text = "".join(Path(path).read_text() for path in originals)
    modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    copies = []
    for suffix in KIT_SUFFIXES:
        path = work / f"cells_{suffix}.v"
        with path.open("w") as out:
            out.write("// Run-time copy of the kit's RVT models renamed to the "
                      f"{suffix} threshold\n`timescale 1ns/10ps\n")
            for module in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1)
                out.write(f"`celldefine\n{renamed}\n`endcelldefine\n")
        copies.append(path)
    return [Path(path) for path in originals] + copies, None


def level_netlist(root, level):
    """The routed netlist of a level where it exists, else the synthesized one."""
    for name in ("final.v", "1_synth.v"):
        path = root / level / name
        if path.is_file():
            return path
    return None


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of tp_top")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="RTL folder, for a modified copy")
    parser.add_argument("--netlists", default=str(ROOT / "build"),
                        help="folder holding LEVEL/final.v or LEVEL/1_synth.v of each level")
    parser.add_argument("--out", default=str(ROOT / "build/reset_sim"),
                        help="scratch folder")
    parser.add_argument("--netlist", nargs="*", metavar="LEVEL",
                        help="also run with netlists of these levels (all three if none is "
                             "named) and the RTL of the others; a missing one then fails")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", nargs="*", help="subset of the cases")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    cases = [(name, phase) for name, phase in CASES if not args.cases or name in args.cases]
    passed = 0
    failed = 0

    for name in set(args.cases or []) - {name for name, _ in CASES}:
        print(f"FAIL {name}: not a case")
        failed += 1

    # Simulators
    tools = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]

    # RTL
    # Icarus needs a package ahead of its users
    rtl_sources = sorted(Path(args.rtl).resolve().glob("*.sv"), key=lambda path: (not path.stem.endswith("_pkg"), path.name))
    rtl_sources += sorted((ROOT / "sim").glob("*.v"))
    rtl_sources += [ROOT / "tb/ICGx1_ASAP7_75t_R.v", ROOT / "tb/reset_sim_tb.sv"]
    levels = [("rtl", rtl_sources, ["RESET_SIM_RTL"], cases, RTL_TIMEOUT_S)]

    # Netlists of the chosen levels, the RTL of the others
    chosen = list(LEVELS) if args.netlist == [] else args.netlist or []
    for level in chosen:
        if level not in LEVELS:
            print(f"FAIL netlist/{level}: not a level")
            failed += 1
    chosen = [level for level in LEVELS if level in chosen]
    label = "netlist" if len(chosen) == len(LEVELS) else "netlist_" + "_".join(chosen)
    top_rtl = "tp_top" not in chosen
    netlist_cases = [(name, phase) for name, phase in cases
                     if top_rtl or "synchronizer_low" not in name]
    netlist_root = Path(args.netlists).resolve()
    netlists = {level: level_netlist(netlist_root, level) for level in chosen}
    absent = [level for level, path in netlists.items() if path is None]
    if args.netlist is None:
        print("NOT RUN netlist: not requested (--netlist)")
    elif absent:
        for name, _ in netlist_cases:
            print(f"NOT RUN {label}/{name}: no final.v or 1_synth.v of {', '.join(absent)}")
            failed += 1
    elif chosen:
        for level, path in netlists.items():
            print(f"{label}: {level} from {path}")
        cells, problem = kit_threshold_models(out / label)
        if problem:
            for name, _ in netlist_cases:
                print(f"FAIL {label}/{name}: not run, {problem}")
                failed += 1
        else:
            # An RTL file whose module a netlist defines gives way to it. The
            # kit's clock gate model replaces the RTL stand-in.
            replaced = set()
            for path in netlists.values():
                replaced |= defined_modules(path)
            mixed_sources = [path for path in rtl_sources
                             if path.suffix != ".sv" or path.parent != Path(args.rtl).resolve()
                             or path.stem not in replaced]
            mixed_sources = [path for path in mixed_sources
                             if path.name not in ("ICGx1_ASAP7_75t_R.v", "reset_sim_tb.sv")]
            mixed_sources = list(netlists.values()) + mixed_sources + cells
            mixed_sources.append(ROOT / "tb/reset_sim_tb.sv")
            defines = ["RESET_SIM_RTL"] if top_rtl else []
            levels.append((label, mixed_sources, defines, netlist_cases, NETLIST_TIMEOUT_S))

    # Build and run
    for level, sources, defines, level_cases, timeout_s in levels:
        if tools:
            problem = "missing " + ", ".join(tools)
            image = None
        else:
            image, problem = build(sources, defines, out / level)
        if image is None:
            for name, _ in level_cases:
                print(f"FAIL {level}/{name}: not run, {problem}")
                failed += 1
            continue

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_case, image, out / level, name, phase, args.seed, timeout_s)
                       for name, phase in level_cases]
            for future in futures:
                ok, line = future.result()
                print(line.replace(" ", f" {level}/", 1))
                if ok:
                    passed += 1
                else:
                    failed += 1

    print(f"reset_sim: {passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
