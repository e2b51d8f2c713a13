# ============================================================================
# check_common.py  Shared parts of the project's own design checks
# ============================================================================

import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms/asap7"
LIB_DIR = KIT / "lib/NLDM"

LEVELS = ("tp_top", "tp_slice", "tp_alloc")
PARTITIONS = {"u_slice_0": "tp_slice", "u_slice_1": "tp_slice", "u_slice_2": "tp_slice",
              "u_slice_3": "tp_slice", "u_alloc": "tp_alloc"}
MACROS = ("fakeregfile_128x64", "fakeram_256x64")

# Stages from the last to the first that the checks read
STAGES = ("final", "12_eco", "11_drt", "10_grt", "9_cts", "8_stitch", "7_dpl", "6_gpl")
STITCHED = STAGES[:STAGES.index("8_stitch") + 1]
CLOCK_TREE = STAGES[:STAGES.index("9_cts") + 1]


class Tally:
    """Prints one line per item and counts them; a buffered one keeps its lines for merge."""

    def __init__(self, name, buffered=False):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.lines = [] if buffered else None

    def emit(self, line):
        if self.lines is None:
            print(line, flush=True)
        else:
            self.lines.append(line)

    def item(self, ok, text):
        self.emit(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def not_run(self, text):
        self.emit(f"NOT RUN {text}")
        self.failed += 1

    def note(self, text):
        self.emit(f"NOTE {text}")

    def merge(self, other):
        for line in other.lines:
            self.emit(line)
        self.passed += other.passed
        self.failed += other.failed

    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def shown(path):
    """A path as seen from the project's root."""
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def latest_database(level, build=None, stages=STAGES):
    """The newest stage database of a level with the stamp of a good run, as (stage, path)."""
    folder = Path(build or ROOT / "build") / level
    for stage in stages:
        database = folder / f"{stage}.odb"
        stamp = folder / f"{stage}.odb.sha256"
        if database.is_file() and stamp.is_file():
            return stage, database
    return None, None


def parse_databases(entries):
    """LEVEL=PATH pairs from the command line; the stage is the file's name."""
    found = {}
    for entry in entries or []:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"not LEVEL=PATH with a level of {', '.join(LEVELS)}: {entry}")
        found[level] = (Path(path).stem, Path(os.path.abspath(path)))
    return found


def missing_tools(*names):
    return [name for name in names if shutil.which(name) is None]


def run_tool(command, log, timeout, env=None, cwd=ROOT):
    """Runs a tool, keeps its output in log, and returns (exit code, output)."""
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                cwd=cwd, env={**os.environ, **(env or {})})
    except subprocess.TimeoutExpired:
        log.write_text(f"{' '.join(map(str, command))}\ntimed out after {timeout} s\n")
        return None, ""
    output = result.stdout + result.stderr
    log.write_text(" ".join(map(str, command)) + "\n" + output)
    return result.returncode, output


def kit_libraries(corner, seq_folder=None):
    """The kit's Liberty files of every threshold at SS or FF, and the memories' views."""
    files = []
    for vt in ("L", "R", "SL"):
        files += [LIB_DIR / f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz"]
        seq = f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
        files.append(Path(seq_folder) / seq if seq_folder else LIB_DIR / seq)
    files += [LIB_DIR / f"{macro}.lib" for macro in MACROS]
    return files


def open_clock_gate_libraries(folder):
    """Run-time copies of the kit's sequential Liberty with the clock gate's condition removed.

    An ICG whose test enable is held at 1 passes no rising edge in OpenSTA,
    because the condition on its falling arc also disables the default arc.
    Without it the registers behind the gates stay clocked in shift mode.
    """
    folder.mkdir(parents=True, exist_ok=True)
    problems = []
    for corner in ("SS", "FF"):
        for vt in ("L", "R", "SL"):
            name = f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
            source = LIB_DIR / name
            if not source.is_file():
                problems.append(f"missing {source}")
                continue
            text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                  source.read_text())
            if count == 0:
                problems.append(f"no clock gate condition in {source}")
            target = folder / name
            if not target.is_file() or target.read_text() != text:
                target.write_text(text)
    return problems


def write_views(level, stage, database, folder, spef=True, timeout=900):
    """Netlist and, on request, parasitics estimated from placement, written by OpenROAD.

    Returns (netlist, spef, problem). The files are kept while they are newer
    than the database.
    """
    netlist = folder / f"{level}.{stage}.v"
    parasitics = folder / f"{level}.{stage}.spef"
    wanted = [netlist] + ([parasitics] if spef else [])
    if all(path.is_file() and path.stat().st_mtime > database.stat().st_mtime for path in wanted):
        return netlist, parasitics if spef else None, None

    tools = missing_tools("openroad")
    if tools:
        return None, None, "missing " + ", ".join(tools)
    for path in wanted:
        path.unlink(missing_ok=True)
    env = {"CHECK_DB": str(database), "CHECK_NETLIST": str(netlist),
           "CHECK_SPEF": str(parasitics) if spef else "", "FLOW_HOME": str(FLOW_HOME)}
    log = folder / f"{level}.{stage}.views.log"
    code, output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             str(ROOT / "scripts/write_views.tcl")], log, timeout, env)
    missing = [path.name for path in wanted if not path.is_file()]
    if code != 0 or missing:
        return None, None, f"openroad exit {code}, {', '.join(missing) or 'no file'} missing, see {shown(log)}"
    return netlist, parasitics if spef else None, None


# ----------------------------------------------------------------------------
# Inputs of a flat timing session
# ----------------------------------------------------------------------------
CORNERS = ("SS", "FF")


def flat_sources(databases, work, signoff=None):
    """Netlists and parasitics of every level for a flat session, with their label.

    Sign-off's extracted files serve when every level has them and none is
    older than the level's final database. Otherwise each level's latest
    database gives its netlist and parasitics, from the flow's extraction at
    the final stage and estimated from placement before it.
    Returns (sources, label, propagate, problems); sources maps each corner
    to (netlists, [(instance or "-", spef)]).
    """
    signoff = Path(signoff or ROOT / "build/signoff")
    problems = []
    extracted = {}
    for level in LEVELS:
        folder = signoff / level
        files = [folder / "layout/final.v"] + [folder / f"parasitics/{corner}.spef" for corner in CORNERS]
        final = ROOT / "build" / level / "final.odb"
        if level in databases or not all(path.is_file() for path in files):
            break
        if final.is_file() and min(path.stat().st_mtime for path in files) < final.stat().st_mtime:
            break
        extracted[level] = files
    if len(extracted) == len(LEVELS):
        sources = {}
        for index, corner in enumerate(CORNERS):
            netlists = [extracted[level][0] for level in LEVELS[1:]] + [extracted[LEVELS[0]][0]]
            parasitics = [("-", extracted["tp_top"][1 + index])]
            parasitics += [(instance, extracted[level][1 + index]) for instance, level in PARTITIONS.items()]
            sources[corner] = (netlists, parasitics)
        return sources, "extracted by sign-off, final databases", True, problems

    views = {}
    stages = []
    for level in LEVELS:
        stage, database = databases.get(level) or latest_database(level)
        if database is None:
            problems.append(f"{level} has no database")
            continue
        netlist, spef, extracted, problem = level_views(level, stage, database, work)
        if problem:
            problems.append(f"{level} {stage}: {problem}")
            continue
        views[level] = (netlist, spef)
        stages.append((level, stage, extracted))
    if problems:
        return None, None, False, problems
    netlists = [views[level][0] for level in LEVELS[1:]] + [views["tp_top"][0]]
    parasitics = [("-", views["tp_top"][1])]
    parasitics += [(instance, views[level][1]) for instance, level in PARTITIONS.items()]
    propagate = all(stage in CLOCK_TREE for _, stage, _ in stages)
    if all(extracted for _, _, extracted in stages):
        label = "extracted by the flow, final databases"
    else:
        label = "placed, no extraction: " + ", ".join(
            f"{level} {stage}{' (extracted)' if extracted else ''}" for level, stage, extracted in stages)
        label += "" if propagate else "; ideal clocks, a level has no tree"
    return {corner: (netlists, parasitics) for corner in CORNERS}, label, propagate, problems


def level_views(level, stage, database, work):
    """A level's netlist and parasitics: the flow's own extraction of its final
    database where it exists, else estimated from placement.

    Returns (netlist, spef, extracted, problem).
    """
    folder = ROOT / "build" / level
    final = [folder / "final.v", folder / "final.spef"]
    if (Path(database) == folder / "final.odb" and all(path.is_file() for path in final)
            and min(path.stat().st_mtime for path in final) >= Path(database).stat().st_mtime):
        return final[0], final[1], True, None
    netlist, spef, problem = write_views(level, stage, database, work / "views")
    return netlist, spef, False, problem


def flat_environment(corner, mode, netlists, parasitics, propagate, work, sdc="constraints/tp_top.sdc"):
    libraries = kit_libraries(corner, work / "liberty")
    return {"CHECK_LIBS": " ".join(map(str, libraries)),
            "CHECK_NETLISTS": " ".join(map(str, netlists)),
            "CHECK_TOP": "tp_top",
            "CHECK_PARASITICS": " ".join(f"{instance} {path}" for instance, path in parasitics),
            "CHECK_MODE": mode,
            "CHECK_PROPAGATE": "1" if propagate else "0",
            "CHECK_SDC": str(sdc),
            "CHECK_PARTITIONS": " ".join(PARTITIONS)}
