#!/usr/bin/env python3
# ============================================================================
# power_estimate.py  Workload power estimate of a stage database
# ============================================================================

import argparse
import glob
import hashlib
import json
import re
import sys
import time
import tomllib
from pathlib import Path

from check_common import FLOW_HOME, ROOT, latest_database, missing_tools, run_tool, shown, write_views

sys.path.insert(0, str(ROOT / "flow/scripts"))
from macro_power import strip_groups  # noqa: E402

STAGES = ("9_cts", "10_grt", "11_drt", "12_eco", "final")

# Share of pins whose activity comes from the simulation, a clock or a
# constant, as sign-off's power check asks of its own run
MIN_PIN_SHARE = 95.0

BUILD_TIMEOUT_S = 3600
BENCH_TIMEOUT_S = 4 * 3600
OPENROAD_TIMEOUT_S = 3600

WRAPPER = "power_window"
GROUPS = ("sequential", "combinational", "clock", "macro")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings of the level
# ----------------------------------------------------------------------------
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def level_settings(level):
    design = json.loads((ROOT / f"designs/{level}.json").read_text())
    signoff = tomllib.loads((ROOT / f"signoff/{level}.toml").read_text())
    limits = tomllib.loads((ROOT / signoff["include"]).read_text())
    bench = design["bench"]
    power = signoff.get("power", {})

    workload = power.get("workload", "")
    runs = [entry for entry in bench["plusargs"] if workload in (entry, run_name(entry))]
    if len(runs) != 1:
        raise Failure(f"signoff/{level}.toml names the workload {workload!r}, "
                      f"which matches {len(runs)} bench runs")
    windows = [power.get(key) for key in ("from_ns", "to_ns")]
    if not all(isinstance(name, str) for name in windows):
        raise Failure(f"signoff/{level}.toml gives no window of FIGURE names")
    if "instance" not in bench:
        raise Failure(f"designs/{level}.json names no bench instance")
    macros = limits.get("power", {}).get("macro_mw", {})
    missing = [name for name in design["macros"] if name not in macros]
    if missing:
        raise Failure(f"{signoff['include']} gives no macro_mw of {', '.join(missing)}")
    macros = {name: macros[name] for name in design["macros"]}
    return {
        "top": bench["top"],
        "instance": bench["instance"],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "files": design["files"] + bench["files"],
        "plusargs": runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"],
        "clock": design["clocks"][0]["port"],
        "period_ns": design["clocks"][0]["period_ns"],
        "window": windows,
        "macros": macros,
    }


# ----------------------------------------------------------------------------
# Run-time models and libraries
# ----------------------------------------------------------------------------
def cell_models(work):
    """The kit's RVT models with clocked flop state, L and SL copies, and no clock gate.

    The kit's flop primitive changes its output as soon as its clock rises, so
    a flop clocked a few delta cycles later through the zero-delay tree would
    capture its neighbour's new value. The primitive is replaced by a
    nonblocking assignment, which also keeps every register, memory and RTL
    output changing in the same time step, so that no cone glitches in the
    trace. Its X check goes too, because the SAIF reader refuses the unnamed
    instance. The clock gate is the testbench's stand-in, because the kit's
    model needs a latch primitive.
    """
    kit = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    originals = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not originals:
        raise Failure(f"no cell models in {kit}")

    flop = re.compile(r"^(\s+)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);", re.M)
    clocked = r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;"
    check = re.compile(r"^\s+altos_dff_err \([^;]*\);\n", re.M)
    module_pattern = re.compile(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
    clock_gate = re.compile(r"^module\s+ICG\w+_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
    work.mkdir(parents=True, exist_ok=True)
    paths = []
    modules = []
    for original in originals:
        text = check.sub("", flop.sub(clocked, clock_gate.sub("", original.read_text())))
        modules += module_pattern.findall(text)
        path = work / original.name
        path.write_text("// Run-time copy of the kit's model with clocked flop state\n" + text)
        paths.append(path)
    if not any("_state <=" in module for module in modules):
        raise Failure(f"no flop primitive replaced in {kit}")
    for suffix in ("L", "SL"):
        path = work / f"cells_{suffix}.v"
        with path.open("w") as out:
            out.write(f"// Run-time copy of the kit's RVT models renamed to the {suffix} threshold\n"
                      "`timescale 1ns/10ps\n")
            for module in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1)
                out.write(f"`celldefine\n{renamed}\n`endcelldefine\n")
        paths.append(path)
    return paths


def macro_libraries(macros, work):
    """Copies of the macro Liberty files of make macro-libs without the arcs to their outputs.

    OpenSTA reaches a macro output only through its clock arc, which its
    activity propagation does not cross, so the simulated activity of the
    outputs and of the cells that only they drive would be dropped. Without
    the arcs the outputs are roots and keep their annotation.
    """
    work.mkdir(parents=True, exist_ok=True)
    paths = []
    for macro in macros:
        source = ROOT / f"build/macro_libs/{macro}.lib"
        if not source.is_file():
            raise Failure(f"missing {shown(source)}; run make macro-libs")
        text = source.read_text()
        kept = []
        position = 0
        removed = 0
        for match in re.finditer(r"\b(?:bus|pin)\s*\(\s*\w+\s*\)\s*\{", text):
            if match.start() < position:
                continue
            depth = 1
            index = match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index - 1]
            if re.search(r"\bdirection\s*:\s*output\b", body):
                body, count = strip_groups(body, "timing")
                removed += count
            kept.append(text[position:match.end()] + body)
            position = index - 1
        kept.append(text[position:])
        if not removed:
            raise Failure(f"{shown(source)} has no output arc to remove")
        path = work / source.name
        path.write_text("".join(kept))
        paths.append(path)
    return paths


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulation_sources(settings, netlist):
    """The level's netlist in place of its RTL, the rest of the design and bench as RTL."""
    defined = set(re.findall(r"^\s*module\s+(\w+)", netlist.read_text(), re.M))
    sources = []
    for pattern in settings["files"]:
        for name in sorted(glob.glob(str(ROOT / pattern))):
            path = Path(name)
            modules = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
            if path not in sources and not defined & modules:
                sources.append(path)
    return sources + [netlist] + sorted((ROOT / "sim").glob("*.v")) + [ROOT / "tb/ICGx1_ASAP7_75t_R.v"]


def write_wrapper(settings, work):
    """A top above the unchanged bench that traces one window of the level's instance."""
    scope = f"{WRAPPER}.bench.{settings['instance']}"
    wrapper = work / f"{WRAPPER}.sv"
    wrapper.write_text(f"""module {WRAPPER};

  {settings['top']} bench ();

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("power_file=%s", file)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars;
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.1f %0.1f", from_ns, $realtime);
      $finish;
    end
  end

endmodule
""")
    config = work / "trace.vlt"
    config.write_text("`verilator_config\n"
                      'tracing_off -scope "*"\n'
                      f'tracing_on -scope "{scope}"\n'
                      f'tracing_on -scope "{scope}.*"\n')
    return [config, wrapper]


def build_bench(settings, sources, work, jobs):
    """Verilator's binary of the bench, kept while its command and sources are unchanged."""
    binary = work / "obj/bench"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", settings["timescale"], "--trace-saif", "--trace-underscore",
               "--top-module", WRAPPER, "--build-jobs", str(jobs), "-Mdir", work / "obj", "-o", "bench",
               *sources]
    hasher = hashlib.sha256(" ".join(map(str, command)).encode())
    for path in sources:
        hasher.update(Path(path).read_bytes())
    key = work / "obj/inputs.sha256"
    if binary.is_file() and key.is_file() and key.read_text() == hasher.hexdigest():
        return "kept"
    key.unlink(missing_ok=True)
    code, _ = run_tool(command, work / "build.log", BUILD_TIMEOUT_S)
    if code != 0 or not binary.is_file():
        raise Failure(f"verilator exit {code}, see {shown(work / 'build.log')}")
    key.write_text(hasher.hexdigest())
    return "built"


def run_bench(binary, plusargs, log, verdict=True):
    """One bench run, which must end on BENCH PASS unless it is cut short on purpose."""
    code, output = run_tool([binary, *plusargs], log, BENCH_TIMEOUT_S)
    if code is None:
        raise Failure(f"bench timed out after {BENCH_TIMEOUT_S} s, see {shown(log)}")
    failures = [line for line in output.splitlines() if "BENCH FAIL" in line or line.startswith("%Error")]
    if code != 0 or failures:
        raise Failure(f"bench exit {code}{', ' + failures[0] if failures else ''}, see {shown(log)}")
    # Verilator's own report follows the bench's last line
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if verdict and (not lines or lines[-1] != "BENCH PASS"):
        raise Failure(f"the bench's last line is not BENCH PASS, see {shown(log)}")
    return output


def window_of(output, names, log):
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M))
    missing = [name for name in names if name not in figures]
    if missing:
        raise Failure(f"the bench printed no FIGURE {', '.join(missing)}, see {shown(log)}")
    start, end = (float(figures[name]) for name in names)
    if end <= start:
        raise Failure(f"empty window {start} to {end} ns")
    return start, end


def correct_saif(path, settings, start, end):
    """Gives the SAIF the window's length and checks the level's clock toggles in it.

    Verilator counts toggles and high time from the opening of the file, but
    gives the time since zero as the duration, and the reader divides by it.
    """
    text = path.read_text()
    scale = re.search(r"^\(TIMESCALE (\d+)(ps|ns|fs)\)$", text, re.M)
    duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    if not scale or not duration:
        raise Failure(f"{shown(path)} has no TIMESCALE or DURATION")
    unit_ns = int(scale.group(1)) * {"ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    window = round((end - start) / unit_ns)
    if int(duration.group(1)) not in (round(end / unit_ns), window):
        raise Failure(f"{shown(path)} lasts {duration.group(1)} units, neither the window nor its end")
    text = text[:duration.start()] + f"(DURATION {window})" + text[duration.end():]

    name = settings["instance"].split(".")[-1]
    clock = re.search(rf"\(INSTANCE {re.escape(name)}\s*\(NET\s*\({settings['clock']} \([^\n]*?\(TC (\d+)\)", text)
    cycles = (end - start) / settings["period_ns"]
    if not clock or abs(int(clock.group(1)) - 2 * cycles) > 2:
        found = clock.group(1) if clock else "no"
        raise Failure(f"{shown(path)}: {found} toggles of {name}/{settings['clock']} "
                      f"in {cycles:.0f} cycles")
    path.write_text(text)
    return round(cycles)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def read_figures(path):
    return {key: float(value) for key, value in
            (line.split() for line in path.read_text().splitlines() if line.strip())}


def instance_totals(path):
    totals = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            totals[row["group"]] = totals.get(row["group"], 0.0) + float(row["total_mw"])
    return totals


def check_figures(figures, tsv, macros):
    """Fails on too few pins with activity or an instance list that misses power; counts the macros."""
    origins = {key: int(value) for key, value in figures.items() if key.startswith("origin_")}
    active = sum(figures.get(f"origin_{key}", 0) for key in ("saif", "clock", "constant"))
    share = 100.0 * active / figures["pins"]
    if share < MIN_PIN_SHARE:
        raise Failure(f"{share:.2f}% of {figures['pins']:.0f} pins have activity, "
                      f"below {MIN_PIN_SHARE}% ({origins})")
    totals = instance_totals(tsv)
    for group in GROUPS:
        if abs(totals.get(group, 0.0) - figures[f"{group}_total_mw"]) > 1e-5 * figures["total_total_mw"]:
            raise Failure(f"{tsv.name} sums {totals.get(group, 0.0):.3f} mW of {group}, "
                          f"report_power {figures[f'{group}_total_mw']:.3f} mW")
    counts = {name: 0 for name in macros}
    with tsv.open() as stream:
        for line in stream:
            cell = line.split("\t")[1]
            if cell in counts:
                counts[cell] += 1
    return counts


def write_report(level, stage, settings, figures, details, out):
    macro_mw = sum(settings["macros"][name] * count for name, count in details["macro_counts"].items())
    rows = [("Sequential", "sequential"), ("Combinational", "combinational"),
            ("Clock network", "clock"), ("Macro (Liberty)", "macro")]
    estimate = ", ".join(f"{count} x {name} at {settings['macros'][name]} mW"
                         for name, count in details["macro_counts"].items())
    total = figures["total_total_mw"] + macro_mw
    pins = int(figures["pins"])
    origins = {key[len("origin_"):]: int(value) for key, value in figures.items() if key.startswith("origin_")}
    active = sum(origins.get(key, 0) for key in ("saif", "clock", "constant"))

    lines = [
        f"Power estimate of {level} at {stage}. This is a development estimate, not sign-off.",
        "",
        f"Database    {details['database']}",
        f"Parasitics  {details['parasitics']}",
        f"Corner      TT, func mode, constraints/{level}.sdc",
        f"Workload    {' '.join(settings['plusargs'])}, {settings['instance']}, "
        f"{details['start']:.1f} to {details['end']:.1f} ns ({details['cycles']} cycles)",
        f"Pins        {pins}: " + ", ".join(f"{count} {origin}" for origin, count in sorted(origins.items()))
        + f" ({100.0 * active / pins:.2f}% with activity)",
        "",
        f"{'Group':<32}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Total':>10}  (mW)",
    ]
    for label, group in rows:
        lines.append(f"{label:<32}" + "".join(f"{figures[f'{group}_{key}_mw']:>{width}.3f}" for key, width in
                                             (("internal", 10), ("switching", 11), ("leakage", 10),
                                              ("total", 10))))
    lines.append(f"{'Macro estimate':<32}{'':>31}{macro_mw:>10.3f}  ({estimate})")
    lines.append(f"{'Total':<32}" + "".join(f"{figures[f'total_{key}_mw']:>{width}.3f}" for key, width in
                                        (("internal", 10), ("switching", 11), ("leakage", 10)))
                 + f"{total:>10.3f}")
    lines += ["", "Run times (s): " + ", ".join(f"{step} {seconds:.0f}" for step, seconds in details["times"])]
    (out / f"{stage}.report.txt").write_text("\n".join(lines) + "\n")

    summary = {
        "level": level, "stage": stage, "database": details["database"], "parasitics": details["parasitics"],
        "workload_start_ns": details["start"], "workload_end_ns": details["end"],
        "power_mw": total, "macro_estimate_mw": macro_mw,
        "sequential_power_mw": figures["sequential_total_mw"],
        "combinational_power_mw": figures["combinational_total_mw"],
        "clock_power_mw": figures["clock_total_mw"],
        "macro_power_mw": figures["macro_total_mw"] + macro_mw,
        "internal_power_mw": figures["total_internal_mw"],
        "switching_power_mw": figures["total_switching_mw"],
        "leakage_power_mw": figures["total_leakage_mw"],
        "pins": pins, "pin_origins": origins, "pin_share_pct": 100.0 * active / pins,
    }
    (out / f"{stage}.figures.json").write_text(json.dumps(summary, indent=2) + "\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Workload power estimate of a partition's stage database")
    parser.add_argument("--level", required=True, choices=("tp_slice", "tp_alloc"))
    parser.add_argument("--stage", default="10_grt", choices=STAGES)
    parser.add_argument("--build", default="build", help="build folder that holds LEVEL/STAGE.odb")
    parser.add_argument("--out", help="output folder, by default BUILD/LEVEL/power_estimate")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    level, stage = args.level, args.stage
    out = Path(args.out or Path(args.build) / level / "power_estimate").resolve()
    work = out / stage
    work.mkdir(parents=True, exist_ok=True)
    for result in out.glob(f"{stage}.*"):
        result.unlink()
    times = []
    clock = time.monotonic()

    def lap(step):
        nonlocal clock
        now = time.monotonic()
        times.append((step, now - clock))
        clock = now

    try:
        tools = missing_tools("openroad", "verilator")
        if tools:
            raise Failure("missing " + ", ".join(tools))
        settings = level_settings(level)
        found, database = latest_database(level, ROOT / args.build, (stage,))
        if not found:
            raise Failure(f"no finished {stage} database of {level} in {args.build}")

        # Netlist and bench
        netlist, _, problem = write_views(level, stage, database, work, spef=False)
        if problem:
            raise Failure(f"netlist: {problem}")
        lap("netlist")
        sources = (write_wrapper(settings, work) + simulation_sources(settings, netlist)
                   + cell_models(work / "models"))
        build = build_bench(settings, sources, work, args.jobs)
        lap(f"verilator ({build})")
        binary = work / "obj/bench"

        # The whole workload for its verdict and window, then the window alone
        output = run_bench(binary, settings["plusargs"], work / "bench.log")
        start, end = window_of(output, settings["window"], work / "bench.log")
        lap("bench")
        saif = work / "activity.saif"
        saif.unlink(missing_ok=True)
        output = run_bench(binary, settings["plusargs"] + [f"+power_file={saif}", f"+power_from_ns={start}",
                                                           f"+power_to_ns={end}"], work / "trace.log",
                           verdict=False)
        traced = re.search(r"^POWER WINDOW (\S+) (\S+)$", output, re.M)
        if not traced or abs(float(traced.group(2)) - end) > 1e-3 or not saif.is_file():
            raise Failure(f"the traced run did not reach {end} ns, see {shown(work / 'trace.log')}")
        cycles = correct_saif(saif, settings, start, end)
        lap("trace")

        # Power at TT
        spef = Path(args.build) / level / "final.spef"
        if stage == "final" and spef.is_file():
            parasitics, label = "spef", f"extracted, {shown(spef.resolve())}"
        elif stage == "9_cts":
            parasitics, label = "placement", "estimate_parasitics -placement"
        else:
            parasitics, label = "global", "estimate_parasitics -global_routing"
        env = {"POWER_LEVEL": level, "POWER_OUT": str(work), "POWER_ODB": str(database),
               "POWER_PARASITICS": parasitics, "POWER_SPEF": str(spef.resolve()),
               "POWER_SCOPE": f"{WRAPPER}/bench/{settings['instance'].replace('.', '/')}",
               "POWER_SAIF": str(saif), "FLOW_HOME": str(FLOW_HOME),
               "POWER_MACRO_LIBS": " ".join(map(str, macro_libraries(settings["macros"], work / "macro_libs")))}
        for name in ("figures.txt", "instances.tsv", "power.rpt"):
            (work / name).unlink(missing_ok=True)
        log = work / "power.log"
        code, _ = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.jobs),
                            ROOT / "scripts/power_estimate.tcl"], log, OPENROAD_TIMEOUT_S, env)
        if code != 0 or not (work / "figures.txt").is_file() or not (work / "instances.tsv").is_file():
            raise Failure(f"openroad exit {code}, see {shown(log)}")
        lap("power")
        figures = read_figures(work / "figures.txt")
        counts = check_figures(figures, work / "instances.tsv", settings["macros"])

        # Results beside the stage's work folder
        (out / f"{stage}.instances.tsv").write_bytes((work / "instances.tsv").read_bytes())
        (out / f"{stage}.power.rpt").write_bytes((work / "power.rpt").read_bytes())
        details = {"database": shown(database), "parasitics": label, "start": start, "end": end,
                   "cycles": cycles, "macro_counts": counts, "times": times}
        print(write_report(level, stage, settings, figures, details, out))
        print(f"power_estimate: {shown(out / (stage + '.report.txt'))}")
    except Failure as failure:
        print(f"power_estimate: FAIL {level} {stage}: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
