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
# another offset. The synchronizer-low cases exist in the RTL build only.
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


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of tp_top")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="RTL folder, for a modified copy")
    parser.add_argument("--netlists", default=str(ROOT / "build"),
                        help="folder holding tp_top, tp_slice and tp_alloc/1_synth.v")
    parser.add_argument("--out", default=str(ROOT / "build/reset_sim"),
                        help="scratch folder")
    parser.add_argument("--netlist", action="store_true",
                        help="also run the synthesized netlists; a missing one then fails")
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
    rtl_sources = sorted(Path(args.rtl).resolve().glob("*.sv"))
    rtl_sources += sorted((ROOT / "sim").glob("*.v"))
    rtl_sources += [ROOT / "tb/ICGx1_ASAP7_75t_R.v", ROOT / "tb/reset_sim_tb.sv"]
    levels = [("rtl", rtl_sources, ["RESET_SIM_RTL"], cases, RTL_TIMEOUT_S)]

    # Netlist, with the partitions' netlists under the top's black boxes
    netlist_cases = [(name, phase) for name, phase in cases if "synchronizer_low" not in name]
    netlist_root = Path(args.netlists).resolve()
    netlists = [netlist_root / level / "1_synth.v" for level in ("tp_top", "tp_slice", "tp_alloc")]
    absent = [str(path) for path in netlists if not path.is_file()]
    if not args.netlist:
        print("NOT RUN netlist: not requested (--netlist)")
    elif absent:
        for name, _ in netlist_cases:
            print(f"NOT RUN netlist/{name}: missing {', '.join(absent)}")
            failed += 1
    else:
        (out / "netlist").mkdir(parents=True, exist_ok=True)
        cells, problem = kit_threshold_models(out / "netlist")
        if problem:
            for name, _ in netlist_cases:
                print(f"FAIL netlist/{name}: not run, {problem}")
                failed += 1
        else:
            netlist_sources = netlists + sorted((ROOT / "sim").glob("*.v")) + cells
            netlist_sources.append(ROOT / "tb/reset_sim_tb.sv")
            levels.append(("netlist", netlist_sources, [], netlist_cases, NETLIST_TIMEOUT_S))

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
